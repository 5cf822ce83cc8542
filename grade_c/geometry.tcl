# Revision C's lane slices, in release 2.2's slice outline
source [file join [file dirname [file normalize [info script]]] .. flow geometry.tcl]

# A lane's slice keeps the 37 slots and 16 rows of the shifting window and
# the same origin, so the stream pins still face their bits. Slots 0 to 29
# hold the entries by index, the leading line's entry i in slot 2i and the
# lagging line's in slot 2i + 1, beside the index's clock gate. The leading
# output register, cells 16 to 20 and the lagging output register take
# slots 30 to 36, next to the sums.
set line_entries 15

proc line_slot {kind index} {
  switch -- $kind {
    lead_line { return [expr {2 * $index}] }
    lag_line { return [expr {2 * $index + 1}] }
    lead_out { return 30 }
    middle { return [expr {31 + $index - 16}] }
    lag_out { return 36 }
  }
  error "no slice slot for $kind"
}

# Entry clock gates
# Gate i sits in the row below bit 0, centred under the slots of index i.
proc entry_gate_location {slice_x slice_y index width} {
  set centre [expr {$slice_x + (2 * $index + 1) * $::slice_pitch}]
  return [list [snap_to_site [expr {$centre - $width / 2.0}]] [expr {$slice_y - $::row_height}]]
}
