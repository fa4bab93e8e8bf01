# =====================================================================
# macro_diodes.tcl: antenna diodes at the SRAM input pins
# =====================================================================

# The kit SRAMs' LEFs give each input the antenna ratio its pin already
# carries inside the macro (ANTENNAMAXAREACAR, up to 72.5 on Metal2 for
# the address pins). The flow's antenna repair does not add it, and
# counts a driver's diffusion on any layer, so a pin reached on Metal3
# and Metal4 before its driver joins on Metal5 passed the flow and broke
# Ant.b in the stricter deck (bank 1, B_ADDR[6], ratio 250 of 200).
# Every input whose own ratio passes VTX_MACRO_DIODE_CAR gets a diode
# beside it, which the router joins on the pin's own layers.
set block [ord::get_db_block]

# Antenna ratio inside the macro, by master and pin
set macro_car {}
foreach lef $::env(ADDITIONAL_LEFS) {
  set file [open $lef]
  set macro ""
  set pin ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
      continue
    }
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      continue
    }
    if {[regexp {^\s*ANTENNAMAXAREACAR\s+([0-9.eE+-]+)} $line -> value]} {
      set key $macro/$pin
      if {![dict exists $macro_car $key] || [dict get $macro_car $key] < $value} {
        dict set macro_car $key $value
      }
    }
  }
  close $file
}
if {[dict size $macro_car] == 0} {
  utl::error FLW 945 "no ANTENNAMAXAREACAR found in $::env(ADDITIONAL_LEFS)"
}

# Same layers and capacities as in the global route stage
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
source $::env(VTX_ROOT)/flow/common/diodes.tcl
diodes_begin macro_diode

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set key [$master getName]/[[$iterm getMTerm] getName]
    if {![dict exists $macro_car $key] || [dict get $macro_car $key] <= $::env(VTX_MACRO_DIODE_CAR)} {
      continue
    }
    set box [$iterm getBBox]
    add_diode $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}

utl::info FLW 946 "[diodes_end] diodes at SRAM pins over an antenna ratio of $::env(VTX_MACRO_DIODE_CAR)"
