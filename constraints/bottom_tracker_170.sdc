# bottom_tracker, 170 MHz grade: the block's constraints with a core period of 5.88 ns
# Every other figure (port budgets, uncertainty, modes) is the block's, so this
# file sets the period and reads the block's constraints from its own folder.
set ::func_core_period 5.88
source [file join [file dirname [file normalize [info script]]] bottom_tracker.sdc]
