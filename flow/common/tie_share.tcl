# =====================================================================
# tie_share.tcl: one tie cell for nearby tie loads
# =====================================================================

# Every register pin tied high or low gets a tie cell of its own from
# the floorplan step, and the flip-flops have no twin without a reset,
# so each storage register brings one. Once the loads are placed, ties
# of one kind within one bin are merged onto a single cell, up to the
# Liberty fanout limit.
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set bin     [expr {round($::env(TIE_SHARE_BIN) * $dbu)}]
set fanout  $::env(TIE_SHARE_FANOUT)
set removed 0
set kept    0

foreach {tie_name tie_pin} $::env(TIE_SHARE_CELLS) {

  # Ties of this kind by bin of their load
  set groups {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tie_name || [$inst isDoNotTouch]} {
      continue
    }
    set net [[$inst findITerm $tie_pin] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads [$net getITerms]
    if {[llength $loads] != 2} {
      continue
    }
    lassign [$inst getLocation] x y
    dict lappend groups "[expr {$x / $bin}] [expr {$y / $bin}]" $inst
  }

  # Loads moved onto the first tie of each group of up to fanout
  dict for {key ties} $groups {
    for {set first 0} {$first < [llength $ties]} {incr first $fanout} {
      set group [lrange $ties $first [expr {$first + $fanout - 1}]]
      set keeper [lindex $group 0]
      set shared [[$keeper findITerm $tie_pin] getNet]
      incr kept
      foreach tie [lrange $group 1 end] {
        set net [[$tie findITerm $tie_pin] getNet]
        foreach iterm [$net getITerms] {
          if {[$iterm getInst] ne $tie} {
            $iterm disconnect
            $iterm connect $shared
          }
        }
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
        incr removed
      }
    }
  }
}
puts "tie cells shared: $kept kept, $removed removed"
