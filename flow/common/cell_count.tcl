# =====================================================================
# cell_count.tcl: cell counts of a level by stage
# =====================================================================

# Standard cells are counted without fill. Buffers and delay cells are
# counted apart, since the estimate holds logic only and the tree,
# repair and hold buffers come on top of it.
set level $::env(COUNT_LEVEL)

foreach {stage file} $::env(COUNT_ODBS) {
  if {![file exists $file]} {
    puts "CHECK FAIL cell_count $level: $file missing"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]

  set counts [dict create logic 0 buffers 0 diodes 0 macros 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set type   [$master getType]
    if {$type eq "BLOCK"} {
      dict incr counts macros
    } elseif {$type eq "CORE_ANTENNACELL"} {
      dict incr counts diodes
    } elseif {$type ne "CORE" || [regexp {_(fill|decap)} $name]} {
      continue
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $name]} {
      dict incr counts buffers
    } else {
      dict incr counts logic
    }
  }
  set cells [expr {[dict get $counts logic] + [dict get $counts buffers] + [dict get $counts diodes]}]
  puts [format "%-9s %-8s cells %6d  logic %6d  buffers %5d  diodes %4d  macros %2d" $level $stage $cells \
    [dict get $counts logic] [dict get $counts buffers] [dict get $counts diodes] [dict get $counts macros]]
  odb::dbDatabase_destroy $db
}
