source constraints/functional.tcl
