source [file join [file dirname [info script]] late_bank_branch.tcl]
source [file join [file dirname [info script]] repair_after_tree.tcl]
