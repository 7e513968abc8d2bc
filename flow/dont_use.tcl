# Cells kept out of synthesis and repair

# DFFHQx4 has no scan twin, the scan flops are swapped in after the floorplan, flops and clock gates
# stay LVT, and the smallest drive strengths crowd the pins.
set dont_use_cells {
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
  DFFHQx4_* DFFLQx4_* SDF*
  *DFF*_ASAP7_75t_R *DFF*_ASAP7_75t_SL
  DHL*_ASAP7_75t_R DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_R DLL*_ASAP7_75t_SL
  ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL
}
