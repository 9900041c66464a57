# SPARE MIX
# Each region of every level of the grade gets the same cluster: the gates
# that the serial-arithmetic change and the metal-only change took or wanted
# (inverters, NAND2 and NOR2, AO21 and OA21 for the compares, XNOR2).
set spare_mix {
  INVx1_ASAP7_75t_R    4
  NAND2x1_ASAP7_75t_R  3
  NOR2x1_ASAP7_75t_R   3
  AO21x1_ASAP7_75t_R   2
  OA21x2_ASAP7_75t_R   2
  XNOR2x1_ASAP7_75t_R  1
  AOI22x1_ASAP7_75t_R  1
}
