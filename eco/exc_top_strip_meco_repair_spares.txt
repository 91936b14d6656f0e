# Spare cells taken by the netlist change, written by revb/map_spares.py; do not edit
# 'serves as' names the function where a spare stands in for another cell
spare              master                   takes the place of                           serves as       x um     y um
spare_04_ao        AO22x1_ASAP7_75t_R       eco_cell_2                                                 32.238   95.580
spare_04_buf_1     BUFx2_ASAP7_75t_R        hold_buffer_5                                              31.158   95.580
spare_04_inv_1     INVxp33_ASAP7_75t_R      eco_cell_1                                                 30.996   95.580

# spares used and left by master
AO22x1_ASAP7_75t_R       used   1  left   26
AOI22xp33_ASAP7_75t_R    used   0  left   29
BUFx2_ASAP7_75t_R        used   1  left   53
INVxp33_ASAP7_75t_R      used   1  left   53
NAND2xp33_ASAP7_75t_R    used   0  left   50
NOR2xp33_ASAP7_75t_R     used   0  left   53
OAI22xp33_ASAP7_75t_R    used   0  left   28
SDFHx1_ASAP7_75t_R       used   0  left   57
XOR2xp5_ASAP7_75t_R      used   0  left   29

# cells that the change leaves unloaded in place, since none may be removed: 3
hold5850
hold5851
hold5852
