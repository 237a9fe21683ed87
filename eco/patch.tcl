# Computed by eco/spare_patch.py from final.v and lsv.v; do not edit
# Cut net _058644_: its readers move to eco_overrun_1, driven by spares of cluster c23

eco_net eco_overrun_0
eco_net eco_overrun_1

eco_connect spare_c23_and2_0 A net10407
eco_connect spare_c23_and2_0 B net5919
eco_connect spare_c23_and2_0 Y eco_overrun_0
eco_connect spare_c23_or2_0 A _058644_
eco_connect spare_c23_or2_0 B eco_overrun_0
eco_connect spare_c23_or2_0 Y eco_overrun_1

eco_connect _098584_ A eco_overrun_1
eco_connect _098587_ B eco_overrun_1
eco_connect _098799_ A2 eco_overrun_1
eco_connect _098800_ A2 eco_overrun_1
eco_connect remap10918 B eco_overrun_1
