# Revision C's layout settings: revision B's, with the lanes' own slices
source [file join [file dirname [file normalize [info script]]] .. grade_b layout.tcl]

# Early macro clock
# On revision C's routed design, with the hand-off's parasitics, the
# seabed macros came out 0.05 to 0.11 ns earlier than the tree stage had
# timed them (0.580 to 0.599 ns against the window's 0.558 ns), so they aim
# at 0.42 ns. Their reads still had +0.24 ns with the kit's Liberty at
# 0.517 ns.
set ::seabed_clock_early 0.42
