# Hand-off views of the routed block at one corner
#
# Each corner runs in a session of its own, because with several corners
# loaded the fast model takes the slow clock-to-output. The constraints are
# read without their driving cells, which would otherwise count into every
# arc of the model. The typical session also writes the abstract and the pin
# list.
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
source $::env(HANDOFF_RC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name icu_$corner $out/icu_$corner.lib

if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $out/icu.lef

  # Pins: name, direction, layer and centre in um
  set block [ord::get_db_block]
  set scale [expr {double([$block getDbUnitsPerMicron])}]
  set file [open $out/icu_pins.csv w]
  puts $file "pin,direction,layer,x_um,y_um"
  foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2 / $scale}]
        set y [expr {([$box yMin] + [$box yMax]) / 2 / $scale}]
        puts $file [format "%s,%s,%s,%.3f,%.3f" [$bterm getName] [string tolower [$bterm getIoType]] \
          [[$box getTechLayer] getName] $x $y]
      }
    }
  }
  close $file
}
