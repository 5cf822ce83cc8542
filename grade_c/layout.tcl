# Revision C's layout settings: revision B's, with the lanes' own slices
source [file join [file dirname [file normalize [info script]]] .. grade_b layout.tcl]
