# Spares used by the patch, computed by eco/spare_patch.py; do not edit
spare,type,cluster,pins,distance_um,cuts
spare_c23_and2_0,AND2x2_ASAP7_75t_R,c23,A=net10407;B=net5919;Y=eco_overrun_0,11.1,
spare_c23_or2_0,OR2x2_ASAP7_75t_R,c23,A=_058644_;B=eco_overrun_0;Y=eco_overrun_1,12.1,_058644_ -> eco_overrun_1
