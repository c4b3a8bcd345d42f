# Electrical repair with the scan enable free
# Mission mode holds scan_en low by case analysis, and the timer then reads the slews of the scan enable's
# constant buffer tree far lower than the sign-off's electrical check, which reads them as they are when
# scan_en switches. Slew and capacitance repair therefore lifts the case for its run, so that the tree is
# buffered for the slews that it has when scan_en switches, and timing repair keeps it.
proc repair_electrical {} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  set_case_analysis 0 [get_ports scan_en]
}

# Slew and capacitance violators as the sign-off reads them, with the case lifted in the same way.
proc report_electrical {file} {
  unset_case_analysis [get_ports scan_en]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
  set_case_analysis 0 [get_ports scan_en]
}
