set bist_select 0
source constraints/functional.tcl
