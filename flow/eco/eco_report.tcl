# Timing of the ECO's final database in one mode at every corner, on its
# own parasitics from the update's rules

source flow/eco/load.tcl
set mode $::env(ECO_MODE)
load_mode $eco/final.odb $mode final
set out $eco/reports/final_$mode.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -digits 3 > $out
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 >> $out
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out
set lines [scene_report "final $mode"]
set summary [open $eco/reports/final_${mode}_slack.txt w]
puts $summary [join $lines \n]
close $summary
