# =====================================================================
# check_floorplan.tcl: placed design against floorplan, scan and spare targets
# =====================================================================

read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set die   [$block getDieArea]

set failures 0
set checked  0

proc target_fail {message} {
  puts "FAIL  $message"
  incr ::failures
}

proc target_pass {message} {
  puts "PASS  $message"
}

# ---------------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------------
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_of {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Merges x intervals {x0 x1} into disjoint ones
proc merge_intervals {intervals} {
  set merged {}
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval x0 x1
    if {[llength $merged] && $x0 <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $x1)}]
    } else {
      lappend merged [list $x0 $x1]
    }
  }
  return $merged
}

proc covered_length {intervals x0 x1} {
  set length 0
  foreach interval $intervals {
    lassign $interval a b
    set length [expr {$length + max(0, min($b, $x1) - max($a, $x0))}]
  }
  return $length
}

# Returns north, south, east or west for the edge the macro's signal
# pins face.
proc pin_side {inst} {
  set box [$inst getBBox]
  set sums {0 0}
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    lset sums 0 [expr {[lindex $sums 0] + ([$pin xMin] + [$pin xMax]) / 2 - ([$box xMin] + [$box xMax]) / 2}]
    lset sums 1 [expr {[lindex $sums 1] + ([$pin yMin] + [$pin yMax]) / 2 - ([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  lassign $sums dx dy
  if {abs($dx) * [$box getDY] > abs($dy) * [$box getDX]} {
    return [expr {$dx > 0 ? "east" : "west"}]
  }
  return [expr {$dy > 0 ? "north" : "south"}]
}

# Follows a net through single-input, single-output cells (buffers
# added by repair) and through gates whose other inputs are on the scan
# enable, and returns the scan flops whose SCD it reaches, or "port"
# when it reaches the named output port. The search goes 16 cells deep
# because the last hop of an east chain crosses the die to its port on
# the west edge through up to ten repeaters.
proc chain_successors {net port} {
  global scan_blocks scan_enable_nets
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set next_nets {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
          return port
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin_name [[$iterm getMTerm] getName]
        if {$pin_name eq "SCD"} {
          lappend found $inst
          continue
        }
        set master_name [[$inst getMaster] getName]
        if {[dict exists $scan_blocks $master_name] && [regexp {^scan_in\[(\d+)\]$} $pin_name -> index]} {
          lappend found [list $inst $index]
          continue
        }
        set inputs {}
        set outputs {}
        foreach pin [$inst getITerms] {
          if {[$pin getSigType] ne "SIGNAL"} {
            continue
          }
          if {[$pin isInputSignal] && [$pin getNet] ne $net && [dict exists $scan_enable_nets [$pin getNet]]} {
            continue
          }
          if {[$pin isInputSignal]} {
            lappend inputs $pin
          } elseif {[$pin isOutputSignal]} {
            lappend outputs $pin
          }
        }
        if {[llength $inputs] == 1 && [llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"} {
          lappend next_nets [[lindex $outputs 0] getNet]
        }
      }
    }
    set nets $next_nets
  }
  return $found
}

# ---------------------------------------------------------------------
# Design data
# ---------------------------------------------------------------------
set macros {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type   [$master getType]
  if {$type eq "BLOCK"} {
    lappend macros $inst
  } elseif {[string match CORE* $type] && [lsearch -exact {CORE_SPACER CORE_WELLTAP} $type] < 0} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}

set blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend blockages [box_of [$blockage getBBox]]
  }
}

# Blocked x intervals of each row, from blockages alone and with macros
set rows {}
foreach row [$block getRows] {
  set box [box_of [$row getBBox]]
  lassign $box x0 y0 x1 y1
  set by_blockage {}
  foreach blockage $blockages {
    if {[overlaps $box $blockage]} {
      lappend by_blockage [list [lindex $blockage 0] [lindex $blockage 2]]
    }
  }
  set by_all $by_blockage
  foreach inst $macros {
    set outline [box_of [$inst getBBox]]
    if {[overlaps $box $outline]} {
      lappend by_all [list [lindex $outline 0] [lindex $outline 2]]
    }
  }
  lappend rows [list $box [merge_intervals $by_blockage] [merge_intervals $by_all]]
}

# ---------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------
set file [open $::env(CHECK_TARGETS)]
set targets {}
foreach line [split [read $file] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend targets $line
  }
}
close $file

set side_patterns {}
set orientation_patterns {}

# A hardened block's own chains, counted where a chain passes through
# it, and flops that stay off the chains by design
set scan_blocks {}
set scan_exempt {}
foreach target $targets {
  set arguments [lassign $target key]
  switch -- $key {
    scan_block {
      set arguments [lassign $arguments master]
      dict set scan_blocks $master $arguments
    }
    scan_exempt {
      lappend scan_exempt {*}$arguments
    }
  }
}

foreach target $targets {
  set arguments [lassign $target key]
  incr checked
  switch -- $key {
    utilization -
    utilization_max {
      lassign $arguments goal tolerance
      set placeable 0.0
      foreach row $rows {
        lassign $row box by_blockage by_all
        lassign $box x0 y0 x1 y1
        set placeable [expr {$placeable + double($x1 - $x0 - [covered_length $by_all $x0 $x1]) * ($y1 - $y0)}]
      }
      if {$placeable <= 0} {
        target_fail "utilization: no placeable area"
        continue
      }
      set percent [expr {100.0 * $cell_area / $placeable}]
      set text [format "utilization %.1f%% (%.0f um2 of cells over %.0f um2 placeable)" \
        $percent [expr {$cell_area / $dbu / $dbu}] [expr {$placeable / $dbu / $dbu}]]
      if {$key eq "utilization_max"} {
        append text ", at most $goal"
        set missed [expr {$percent > $goal}]
      } else {
        append text ", target $goal +- $tolerance"
        set missed [expr {abs($percent - $goal) > $tolerance}]
      }
      if {$missed} {
        target_fail $text
      } else {
        target_pass $text
      }
    }

    keepout {
      lassign $arguments edge pin
      if {$pin eq ""} {
        set pin $edge
      }
      set edge [expr {round($edge * $dbu)}]
      set pin  [expr {round($pin * $dbu)}]
      if {[llength $macros] == 0} {
        target_fail "keepout: no macros"
        continue
      }
      set bare 0
      foreach inst $macros {
        lassign [box_of [$inst getBBox]] x0 y0 x1 y1
        set grow [dict create north $edge south $edge east $edge west $edge]
        dict set grow [pin_side $inst] $pin
        set ring [list [expr {$x0 - [dict get $grow west]}] [expr {$y0 - [dict get $grow south]}] \
                       [expr {$x1 + [dict get $grow east]}] [expr {$y1 + [dict get $grow north]}]]
        foreach row $rows {
          lassign $row box by_blockage
          if {![overlaps $box $ring]} {
            continue
          }
          set from [expr {max([lindex $ring 0], [lindex $box 0])}]
          set to   [expr {min([lindex $ring 2], [lindex $box 2])}]
          if {[covered_length $by_blockage $from $to] < $to - $from} {
            incr bare
          }
        }
      }
      set text "keepout of [expr {double($edge) / $dbu}] um, [expr {double($pin) / $dbu}] um on pin sides, around [llength $macros] macros"
      if {$bare} {
        target_fail "$text: $bare rows reach into it"
      } else {
        target_pass $text
      }
    }

    pins {
      set patterns [lassign $arguments side]
      foreach pattern $patterns {
        lappend side_patterns $pattern $side
      }
    }

    macro {
      lappend orientation_patterns {*}$arguments
    }

    scan_chains {
      lassign $arguments count balance

      # Nets of the scan enable, as the flops' SCE pins and the blocks'
      # scan_en pins see it
      set scan_enable_nets {}
      foreach inst [$block getInsts] {
        foreach pin_name {SCE scan_en} {
          set pin [$inst findITerm $pin_name]
          if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
            dict set scan_enable_nets [$pin getNet] 1
          }
        }
      }
      # and every net that buffers repeat from the scan_en port, such as
      # a repair buffer ahead of the gates that hold scan_out low
      set port [$block findBTerm scan_en]
      if {$port ne "NULL" && [$port getNet] ne "NULL"} {
        set frontier [list [$port getNet]]
        set visited [dict create [$port getNet] 1]
        while {[llength $frontier]} {
          set net [lindex $frontier 0]
          set frontier [lrange $frontier 1 end]
          dict set scan_enable_nets $net 1
          foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
              continue
            }
            set inputs 0
            set outputs {}
            foreach pin [[$iterm getInst] getITerms] {
              if {[$pin getSigType] ne "SIGNAL"} {
                continue
              }
              if {[$pin isInputSignal]} {
                incr inputs
              } elseif {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                lappend outputs [$pin getNet]
              }
            }
            if {$inputs == 1 && [llength $outputs] == 1 && ![dict exists $visited [lindex $outputs 0]]} {
              dict set visited [lindex $outputs 0] 1
              lappend frontier [lindex $outputs 0]
            }
          }
        }
      }
      set lengths {}
      set on_chain 0
      set broken {}
      for {set k 0} {$k < $count} {incr k} {
        set port [$block findBTerm "scan_in\[$k\]"]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
          lappend broken "scan_in\[$k\] is missing"
          lappend lengths 0
          continue
        }
        set net [$port getNet]
        set length 0
        set seen {}
        while {1} {
          set found [chain_successors $net "scan_out\[$k\]"]
          if {$found eq "port"} {
            break
          }
          if {[llength $found] != 1} {
            lappend broken "chain $k reaches [llength $found] scan inputs after $length flops, at net [$net getName]"
            break
          }
          set inst [lindex $found 0 0]
          set key [lindex $found 0]
          if {[dict exists $seen $key]} {
            lappend broken "chain $k loops"
            break
          }
          dict set seen $key 1
          if {[llength [lindex $found 0]] == 2} {
            set index [lindex $found 0 1]
            set block_lengths [dict get $scan_blocks [[$inst getMaster] getName]]
            if {$index >= [llength $block_lengths]} {
              lappend broken "chain $k enters [$inst getName]/scan_in\[$index\], for which no length is given"
              break
            }
            incr length [lindex $block_lengths $index]
            set net [[$inst findITerm "scan_out\[$index\]"] getNet]
            if {$net eq "NULL"} {
              lappend broken "chain $k stops at [$inst getName]/scan_out\[$index\]"
              break
            }
            continue
          }
          incr length
          set net [[$inst findITerm Q] getNet]
          if {$net eq "NULL"} {
            lappend broken "chain $k stops at [$inst getName]"
            break
          }
        }
        lappend lengths $length
        incr on_chain $length
      }

      set scan_flops 0
      set exempt 0
      foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {[dict exists $scan_blocks $master_name]} {
          set block_lengths [dict get $scan_blocks $master_name]
          set block_chains [llength [lsearch -all -regexp [lmap pin [$inst getITerms] {[$pin getMTerm] getName}] {^scan_in\[}]]
          if {$block_chains != [llength $block_lengths]} {
            lappend broken "[$inst getName] has $block_chains scan inputs and [llength $block_lengths] chain lengths given"
          }
          incr scan_flops [tcl::mathop::+ {*}$block_lengths]
          continue
        }
        if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
          continue
        }
        set name [$inst getName]
        if {[llength [lmap pattern $scan_exempt {if {[string match $pattern $name]} {set pattern} else continue}]]} {
          incr exempt
          continue
        }
        incr scan_flops
      }
      set text "scan chains of [join $lengths {, }] flops, $scan_flops scan flops in all, $exempt exempt"
      if {[llength $broken]} {
        target_fail "$text: [join $broken {; }]"
      } elseif {$on_chain != $scan_flops} {
        target_fail "$text: [expr {$scan_flops - $on_chain}] flops on no chain"
      } else {
        set longest  [tcl::mathfunc::max {*}$lengths]
        set shortest [tcl::mathfunc::min {*}$lengths]
        set spread [expr {$longest ? 100.0 * ($longest - $shortest) / $longest : 100.0}]
        set text [format "%s, spread %.2f%%, target %d chains within %s%%" $text $spread $count $balance]
        if {$longest == 0 || $spread > $balance} {
          target_fail $text
        } else {
          target_pass $text
        }
      }
    }

    spares {
      lassign $arguments reach lowest highest
      set name [$block getName]
      if {![string is double -strict $reach] || ![string is double -strict $lowest] || ![string is double -strict $highest]} {
        puts "CHECK FAIL spares $name: the target wants a reach in um and two percentages, not '$arguments'"
        incr failures
        continue
      }
      if {![info exists ::env(SPARES_LIST)] || $::env(SPARES_LIST) eq ""} {
        puts "CHECK FAIL spares $name: SPARES_LIST names no file for the list"
        incr failures
        continue
      }

      # A list left from an earlier run must never pass for this one
      set list_file $::env(SPARES_LIST)
      file mkdir [file dirname $list_file]
      file delete -force $list_file [file rootname $list_file].rpt

      # Mix of every group
      set mix {
        inv0  sg13g2_inv_1    inv1  sg13g2_inv_1
        buf0  sg13g2_buf_2    buf1  sg13g2_buf_2
        nand2 sg13g2_nand2_1  nor2  sg13g2_nor2_1
        and2  sg13g2_and2_1   or2   sg13g2_or2_1
        xor2  sg13g2_xor2_1   xnor2 sg13g2_xnor2_1
        mux2  sg13g2_mux2_1   aoi21 sg13g2_a21oi_1
        oai21 sg13g2_o21ai_1  flop  sg13g2_sdfrbp_*
      }
      set tie_master sg13g2_tielo
      set tie_fanout 8
      set mix_inputs 0
      foreach {suffix pattern} $mix {
        set master [[ord::get_db] findMaster [string map {* 1} $pattern]]
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
            incr mix_inputs
          }
        }
      }
      set tie_count [expr {($mix_inputs + $tie_fanout - 1) / $tie_fanout}]
      for {set k 0} {$k < $tie_count} {incr k} {
        lappend mix tie$k $tie_master
      }

      # Spares by group
      set groups {}
      set spare_area 0.0
      foreach inst [$block getInsts] {
        if {[regexp {^spare_(\d\d)_(\w+)$} [$inst getName] -> group suffix]} {
          dict lappend groups $group $inst
          set master [$inst getMaster]
          set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight]}]
        }
      }
      if {[dict size $groups] == 0} {
        set line "CHECK FAIL spares $name: no spare cells (spare_NN_*) in the database"
        set report [open [file rootname $list_file].rpt w]
        puts $report $line
        close $report
        puts $line
        incr failures
        continue
      }

      # List for ECOs
      set list [open $list_file w]
      puts $list "instance\tmaster\tx_um\ty_um\torientation"
      foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [concat {*}[dict values $groups]]] {
        lassign [$inst getLocation] x y
        puts $list [format "%s\t%s\t%.3f\t%.3f\t%s" [$inst getName] [[$inst getMaster] getName] \
          [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient]]
      }
      close $list

      # Group contents, ties, loads and dont_touch
      set problems {}
      set centres {}
      set spreads {}
      dict for {group insts} $groups {
        set label spare_$group
        set by_suffix {}
        foreach inst $insts {
          regexp {^spare_\d\d_(\w+)$} [$inst getName] -> suffix
          dict set by_suffix $suffix $inst
        }
        foreach {suffix pattern} $mix {
          if {![dict exists $by_suffix $suffix]} {
            lappend problems "incomplete: ${label}_$suffix is missing"
          } elseif {![string match $pattern [[[dict get $by_suffix $suffix] getMaster] getName]]} {
            lappend problems "incomplete: ${label}_$suffix is [[[dict get $by_suffix $suffix] getMaster] getName], not $pattern"
          }
        }
        dict for {suffix inst} $by_suffix {
          if {![dict exists $mix $suffix]} {
            lappend problems "incomplete: ${label}_$suffix is no cell of the mix"
          }
          if {![$inst isPlaced]} {
            lappend problems "incomplete: ${label}_$suffix is not placed"
          }
        }

        foreach inst $insts {
          set inst_name [$inst getName]
          set is_tie [string match ${label}_tie* $inst_name]
          set is_flop [string equal ${label}_flop $inst_name]
          if {$is_flop && [$inst isDoNotTouch]} {
            lappend problems "dont_touch: $inst_name is dont_touch and stops the clock tree builder"
          } elseif {!$is_flop && ![$inst isDoNotTouch]} {
            lappend problems "dont_touch: $inst_name is not dont_touch"
          }
          # The flop's clock pin is of use CLOCK, so only supply pins
          # are skipped
          foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
              continue
            }
            set pin_name "$inst_name/[[$iterm getMTerm] getName]"
            set net [$iterm getNet]
            set kind [expr {$is_flop && [[$iterm getMTerm] getName] eq "CLK" ? "clock" : "untied"}]
            if {$is_flop && [[$iterm getMTerm] getName] in {SCD SCE}} {
              set kind scan
            }

            # Tie outputs
            if {$is_tie} {
              if {$net eq "NULL"} {
                lappend problems "untied: $pin_name drives nothing"
                continue
              }
              if {![$net isDoNotTouch]} {
                lappend problems "dont_touch: tie net [$net getName] is not dont_touch"
              }
              set loads 0
              foreach load [$net getITerms] {
                if {$load eq $iterm} {
                  continue
                }
                set load_inst [[$load getInst] getName]
                if {![string match ${label}_* $load_inst] || [string match ${label}_tie* $load_inst]} {
                  lappend problems "driving: tie net [$net getName] reaches $load_inst/[[$load getMTerm] getName]"
                }
                incr loads
              }
              if {[llength [$net getBTerms]]} {
                lappend problems "driving: tie net [$net getName] reaches a port"
              }
              if {$loads > $tie_fanout} {
                lappend problems "untied: tie net [$net getName] feeds $loads inputs, over $tie_fanout"
              }
              continue
            }

            # Gate and flop inputs
            if {[$iterm isInputSignal]} {
              if {$net eq "NULL"} {
                lappend problems "$kind: $pin_name is unconnected"
                continue
              }
              set drivers {}
              foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                  lappend drivers $other
                }
              }
              set driver [lindex $drivers 0]
              if {[llength $drivers] != 1 || [llength [$net getBTerms]]
                  || ![string match ${label}_tie* [[$driver getInst] getName]]
                  || [[[$driver getInst] getMaster] getName] ne $tie_master} {
                lappend problems "$kind: $pin_name is on [$net getName], not on a tie of $label"
              }
              continue
            }

            # Outputs
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
              lappend problems "[expr {$is_flop ? "scan" : "driving"}]: $pin_name drives [$net getName]"
            }
          }
        }

        set sum_x 0.0
        set sum_y 0.0
        foreach inst $insts {
          lassign [centre_of $inst] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
        }
        set centre_x [expr {$sum_x / [llength $insts]}]
        set centre_y [expr {$sum_y / [llength $insts]}]
        dict set centres $group [list $centre_x $centre_y]
        set spread 0.0
        foreach inst $insts {
          lassign [centre_of $inst] x y
          set spread [expr {max($spread, hypot($x - $centre_x, $y - $centre_y))}]
        }
        dict set spreads $group $spread
      }

      # Area against the other standard cells
      set other_area [expr {$cell_area - $spare_area}]
      set percent [expr {$other_area > 0 ? 100.0 * $spare_area / $other_area : 100.0}]
      if {$percent < $lowest || $percent > $highest} {
        lappend problems [format "area: %.2f%% of the other cells, outside %s%% to %s%%" $percent $lowest $highest]
      }

      # Distance of every other placed cell to its nearest group
      set worst -1.0
      set worst_cell ""
      set beyond 0
      set far_x {}
      set far_y {}
      set limit [expr {$reach * $dbu}]
      foreach inst [$block getInsts] {
        set type [[$inst getMaster] getType]
        if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}
            || ![$inst isPlaced] || [string match spare_* [$inst getName]]} {
          continue
        }
        lassign [centre_of $inst] x y
        set nearest ""
        dict for {group centre} $centres {
          set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
          if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
            set nearest_group $group
          }
        }
        if {$nearest > $limit} {
          incr beyond
          lappend far_x $x
          lappend far_y $y
        }
        if {$nearest > $worst} {
          set worst $nearest
          set worst_cell [format "%s at (%.1f, %.1f), nearest group %s" [$inst getName] \
            [expr {$x / $dbu}] [expr {$y / $dbu}] $nearest_group]
        }
      }
      if {$worst < 0} {
        lappend problems "coverage: no placed standard cells to cover"
        set coverage "no cells"
      } else {
        set coverage [format "worst distance %.1f um, %s" [expr {$worst / $dbu}] $worst_cell]
        if {$beyond} {
          lappend problems [format "coverage: %d cells farther than %s um from every group, within (%.1f, %.1f) to (%.1f, %.1f), worst %.1f um at %s" \
            $beyond $reach [expr {[tcl::mathfunc::min {*}$far_x] / $dbu}] [expr {[tcl::mathfunc::min {*}$far_y] / $dbu}] \
            [expr {[tcl::mathfunc::max {*}$far_x] / $dbu}] [expr {[tcl::mathfunc::max {*}$far_y] / $dbu}] \
            [expr {$worst / $dbu}] $worst_cell]
        }
      }

      set text [format "%d groups, %d cells, %.0f um2 (%.2f%% of %.0f um2 of other cells, fill excluded), %s, reach %s um" \
        [dict size $groups] [llength [concat {*}[dict values $groups]]] [expr {$spare_area / $dbu / $dbu}] \
        $percent [expr {$other_area / $dbu / $dbu}] $coverage $reach]
      set lines {}
      if {[llength $problems]} {
        set kinds [lsort -unique [lmap problem $problems {lindex [split $problem :] 0}]]
        lappend lines "CHECK FAIL spares $name: [llength $problems] problems ([join $kinds {, }]), $text"
        foreach problem [lrange $problems 0 29] {
          lappend lines "  $problem"
        }
        if {[llength $problems] > 30} {
          lappend lines "  and [expr {[llength $problems] - 30}] more"
        }
        incr failures
      } else {
        lappend lines "CHECK PASS spares $name: $text"
      }
      foreach group [lsort [dict keys $centres]] {
        set centre [dict get $centres $group]
        lappend lines [format "  group %s at (%.1f, %.1f), cells within %.1f um of it" $group \
          [expr {[lindex $centre 0] / $dbu}] [expr {[lindex $centre 1] / $dbu}] [expr {[dict get $spreads $group] / $dbu}]]
      }
      lappend lines "  list of [llength [concat {*}[dict values $groups]]] spares in $list_file"
      set report [open [file rootname $list_file].rpt w]
      puts $report [join $lines "\n"]
      close $report
      puts [join $lines "\n"]
    }

    routing_layers {
      set target $arguments
      set found {}
      foreach level [list [$block getMinRoutingLayer] [$block getMaxRoutingLayer]] {
        set name none
        foreach layer [$tech getLayers] {
          if {$level > 0 && [$layer getRoutingLevel] == $level} {
            set name [$layer getName]
          }
        }
        lappend found $name
      }
      set text "routing layers [join $found { to }] in the database"
      set ok [expr {$found eq $target}]
      if {[info exists ::env(MIN_ROUTING_LAYER)] && [info exists ::env(MAX_ROUTING_LAYER)]} {
        set setting [list $::env(MIN_ROUTING_LAYER) $::env(MAX_ROUTING_LAYER)]
        append text ", [join $setting { to }] in the flow settings"
        set ok [expr {$ok && $setting eq $target}]
      }
      append text ", target [join $target { to }]"
      if {$ok} {
        target_pass $text
      } else {
        target_fail $text
      }
    }

    scan_block -
    scan_exempt {
      incr checked -1
    }

    default {
      target_fail "unknown target '$key'"
    }
  }
}

# ---------------------------------------------------------------------
# Pin sides
# ---------------------------------------------------------------------
if {[llength $side_patterns]} {
  set wrong {}
  set unlisted {}
  set sides {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set name [string map {\\ {}} [$bterm getName]]
    set want ""
    foreach {pattern side} $side_patterns {
      if {[string match $pattern $name]} {
        set want $side
        break
      }
    }
    if {$want eq ""} {
      lappend unlisted $name
      continue
    }
    set at {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box yMax] == [$die yMax]} { lappend at north }
        if {[$box yMin] == [$die yMin]} { lappend at south }
        if {[$box xMin] == [$die xMin]} { lappend at west }
        if {[$box xMax] == [$die xMax]} { lappend at east }
      }
    }
    if {[llength $at] == 0 || [lsearch -not -exact $at $want] >= 0} {
      lappend wrong "$name ([expr {[llength $at] ? [lsort -unique $at] : {unplaced}}], not $want)"
    }
    dict incr sides $want
  }
  set text "pin sides: $sides"
  if {[llength $unlisted]} {
    target_fail "$text: no side given for [join $unlisted {, }]"
  } elseif {[llength $wrong]} {
    target_fail "$text: [llength $wrong] on the wrong side: [join [lrange $wrong 0 9] {, }]"
  } else {
    target_pass $text
  }
}

# ---------------------------------------------------------------------
# Macro orientation
# ---------------------------------------------------------------------
if {[llength $orientation_patterns]} {
  set wrong {}
  set matched {}
  foreach inst $macros {
    set name [string map {\\ {}} [$inst getName]]
    set want ""
    foreach {pattern orientation} $orientation_patterns {
      if {[string match $pattern $name]} {
        set want $orientation
        dict incr matched $pattern
        break
      }
    }
    if {$want eq ""} {
      lappend wrong "$name (no target)"
    } elseif {[$inst getOrient] ne $want} {
      lappend wrong "$name ([$inst getOrient], not $want)"
    }
  }
  foreach {pattern orientation} $orientation_patterns {
    if {![dict exists $matched $pattern]} {
      lappend wrong "$pattern matches no macro"
    }
  }
  set text "macro orientation of [llength $macros] macros"
  if {[llength $wrong]} {
    target_fail "$text: [join $wrong {, }]"
  } else {
    target_pass $text
  }
}

if {$checked == 0} {
  target_fail "no targets in $::env(CHECK_TARGETS)"
}
if {$failures} {
  puts "TARGETS FAILED: $failures of the targets in [file tail $::env(CHECK_TARGETS)] on [file tail $::env(CHECK_ODB)]"
  exit 1
}
puts "TARGETS MET: [file tail $::env(CHECK_TARGETS)] on [file tail $::env(CHECK_ODB)]"
