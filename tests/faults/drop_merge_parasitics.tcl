# deliberate test bug: the merge's parasitics keep only their first net, as if its SPEF were left out of the flat run
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "build/hier_checks/6_final/views/ssa_merge.spef"}]
set handle [open $spef]
set text [read $handle]
close $handle
set first [string first "\n*D_NET" $text]
set second [string first "\n*D_NET" $text [expr {$first + 1}]]
set handle [open $spef w]
puts $handle [string range $text 0 $second]
close $handle
