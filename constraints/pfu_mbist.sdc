set bist_select 1
source constraints/functional.tcl
