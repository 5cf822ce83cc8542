# Connections of ECO 2 (Specification, ECO 2, Connections)
# Groups a, b and c hold bits 0, 1 and 2 of the ping number. Each entry is
# a load pin and the signal it takes: a spare cell's output, or the record
# stage's valid, last and ready nets. The port buffers and the resets are
# wired by the stage itself.

set connections {
  {a_nand2_0 A valid}
  {a_nand2_0 B last}
  {a_inv_0 A a_nand2_0/Y}
  {a_nand2_1 A ready}
  {a_nand2_1 B a_inv_0/Y}
  {a_inv_1 A a_flop/Q}
  {a_mux2 S a_nand2_1/Y}
  {a_mux2 A0 a_inv_1/Y}
  {a_mux2 A1 a_flop/Q}
  {a_flop D a_mux2/X}
  {b_nand2_0 A a_flop/Q}
  {b_nand2_0 B b_flop/Q}
  {b_nor2_0 A a_nand2_1/Y}
  {b_nor2_0 B a_inv_1/Y}
  {b_inv_0 A b_flop/Q}
  {b_mux2 S b_nor2_0/Y}
  {b_mux2 A0 b_flop/Q}
  {b_mux2 A1 b_inv_0/Y}
  {b_flop D b_mux2/X}
  {c_nor2_0 A a_nand2_1/Y}
  {c_nor2_0 B b_nand2_0/Y}
  {c_inv_0 A c_flop/Q}
  {c_mux2 S c_nor2_0/Y}
  {c_mux2 A0 c_flop/Q}
  {c_mux2 A1 c_inv_0/Y}
  {c_flop D c_mux2/X}
}
