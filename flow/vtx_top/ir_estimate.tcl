# =====================================================================
# ir_estimate.tcl: grid-only static drop and strap current estimate
# =====================================================================

# The result is an estimate: it runs on the floorplan with the grid and
# no placed logic, and the loads below are the planned figures, not a
# measured workload.

# ---------------------------------------------------------------------
# Planned power at the peak workload, in mW
# ---------------------------------------------------------------------
# The 20 SRAMs draw 130 mW at the peak workload. The logic is the
# estimated 260,000 um2 of cells per partition and at the top, at the
# power density of the placed top (VTX_LOGIC_DENSITY in rules.mk).
set macro_power     130.0
set part_cell_area  260000.0
set top_cell_area   260000.0
set logic_density   $::env(VTX_LOGIC_DENSITY)
set power_margin    1.25
set supply          1.2
set top_share_pct   1.04

set part_logic_power [expr {$part_cell_area * $logic_density / 1000.0}]
set top_logic_power  [expr {$top_cell_area * $logic_density / 1000.0}]

# ---------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------
foreach lib $::env(VTX_IR_LIBS) {
  read_liberty $lib
}
read_db $::env(VTX_IR_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Only the partitions stay. The top's own cells are not placed yet, so
# their current is laid evenly on the strip's rows by load cells.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vtx_part"} {
    lappend partitions $inst
  } else {
    odb::dbInst_destroy $inst
  }
}

set load_master [[ord::get_db] findMaster sg13g2_fill_2]
set load_pitch  [expr {round(10.08 * $dbu)}]
set loads       {}
foreach row [$block getRows] {
  set box [$row getBBox]
  for {set x [expr {[$box xMin] + $load_pitch / 2}]} {$x < [$box xMax] - $load_pitch / 2} {incr x $load_pitch} {
    set load [odb::dbInst_create $block $load_master "load_[llength $loads]"]
    $load setOrient [$row getOrient]
    $load setLocation $x [$box yMin]
    $load setPlacementStatus PLACED
    lappend loads $load
  }
}
global_connect

# ---------------------------------------------------------------------
# Loads at 1.25 times the planned power
# ---------------------------------------------------------------------
set part_power [expr {$power_margin * ($macro_power / [llength $partitions] + $part_logic_power)}]
set load_power [expr {$power_margin * $top_logic_power / [llength $loads]}]

foreach inst $partitions {
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$part_power / 1000.0}]
}
foreach load $loads {
  set_pdnsim_inst_power -inst [$load getName] -power [expr {$load_power / 1000.0}]
}

set total_power [expr {[llength $partitions] * $part_power + $power_margin * $top_logic_power}]
puts [format "planned power %.1f mW: macros %.1f, partition logic %.1f each, top logic %.1f" \
  [expr {$total_power / $power_margin}] $macro_power $part_logic_power $top_logic_power]
puts [format "loaded at %.2f times: %.1f mW, %.1f mA, %d partitions, %d load cells" \
  $power_margin $total_power [expr {$total_power / $supply}] [llength $partitions] [llength $loads]]

# ---------------------------------------------------------------------
# Technology values
# ---------------------------------------------------------------------
# Sheet and cut resistance and DCCURRENTDENSITY AVERAGE (mA per um of
# width, or per cut) of each layer come from the technology LEF. The
# flow's set_layer_rc has overwritten the resistance in the database,
# so the LEF values are put back.
set tech        [[ord::get_db] getTech]
set resistance  {}
set limit       {}
set layer_name  ""
set lef [open $::env(TECH_LEF) r]
while {[gets $lef line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer_name $name
  } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $layer_name} {
    set layer_name ""
  } elseif {$layer_name eq ""} {
    continue
  } elseif {[regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> value]} {
    dict set resistance $layer_name $value
  } elseif {[regexp {DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)} $line -> value]} {
    dict set limit $layer_name $value
  }
}
close $lef

dict for {layer_name value} $resistance {
  [$tech findLayer $layer_name] setResistance $value
}

# ---------------------------------------------------------------------
# Static drop and currents
# ---------------------------------------------------------------------
# The current of each resistor of the solved grid comes from the EM
# file, and its resistance from the grid's SPICE netlist. A wire's width
# follows from its sheet resistance, length and resistance, and a via's
# cut count from the cut resistance.
set out_dir $::env(VTX_IR_DIR)
file mkdir $out_dir
set failed  0
set derate  0.6

proc node_name {layer x y dbu} {
  return [format "Node_%s_%d_%d" $layer [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
}

foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
  analyze_power_grid -net $net -enable_em \
    -voltage_file $out_dir/$net.voltage.csv -em_outfile $out_dir/$net.em.csv
  write_pg_spice -net $net $out_dir/$net.sp

  # Worst drop over the cells' and partitions' supply pins
  set worst 0.0
  set csv [open $out_dir/$net.voltage.csv r]
  gets $csv
  while {[gets $csv line] >= 0} {
    set voltage [lindex [split $line ,] end]
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    set worst [expr {max($worst, $drop)}]
  }
  close $csv

  set drop_pct [expr {100.0 * $worst / $supply}]
  set at_power [expr {$drop_pct / $power_margin}]
  if {$at_power > $top_share_pct} {
    set failed 1
  }
  puts [format "%s drop at %.2fx: %.2f mV, %.3f %%, so %.3f %% at the planned power, against the top's %.2f %%: %s" \
    $net $power_margin [expr {1000.0 * $worst}] $drop_pct $at_power $top_share_pct \
    [expr {$at_power <= $top_share_pct ? "met" : "MISSED"}]]

  # Resistances by node pair
  set ohms {}
  set spice [open $out_dir/$net.sp r]
  while {[gets $spice line] >= 0} {
    if {[regexp {^R\S+\s+(\S+)\s+(\S+)\s+R=(\S+)} $line -> node0 node1 value]} {
      dict set ohms "$node0 $node1" $value
      dict set ohms "$node1 $node0" $value
    }
  }
  close $spice

  # Worst use of the derated limit on each layer
  set worst_use {}
  set csv [open $out_dir/$net.em.csv r]
  gets $csv
  while {[gets $csv line] >= 0} {
    lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 amps
    set key "[node_name $layer0 $x0 $y0 $dbu] [node_name $layer1 $x1 $y1 $dbu]"
    if {![dict exists $ohms $key]} {
      error "no resistance for $key in the SPICE netlist of $net"
    }
    set ohm [dict get $ohms $key]
    set milliamps [expr {1000.0 * abs($amps)}]
    if {$layer0 eq $layer1} {
      set layer  $layer0
      set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$length == 0.0 || $ohm == 0.0} {
        continue
      }
      set width [expr {[dict get $resistance $layer] * $length / $ohm}]
      set load  [expr {$milliamps / $width}]
    } else {
      set layer [[[$tech findLayer $layer0] getUpperLayer] getName]
      set cuts  [expr {[dict get $resistance $layer] / $ohm}]
      set load  [expr {$milliamps / $cuts}]
    }
    if {![dict exists $limit $layer]} {
      continue
    }
    set use [expr {$load / ($derate * [dict get $limit $layer])}]
    if {![dict exists $worst_use $layer] || $use > [lindex [dict get $worst_use $layer] 0]} {
      dict set worst_use $layer [list $use $load $x0 $y0]
    }
  }
  close $csv

  foreach layer [lsort [dict keys $worst_use]] {
    lassign [dict get $worst_use $layer] use load x y
    set unit [expr {[[$tech findLayer $layer] getType] eq "CUT" ? "mA per cut" : "mA/um"}]
    if {$use > 1.0} {
      set failed 1
    }
    puts [format "  %-10s %8.3f %-10s %5.1f %% of 60 %% of %5.2f, at (%.1f, %.1f)" \
      $layer $load $unit [expr {100.0 * $use}] [dict get $limit $layer] $x $y]
  }
}

if {$failed} {
  puts "IR ESTIMATE FAIL"
} else {
  puts "IR ESTIMATE PASS"
}
