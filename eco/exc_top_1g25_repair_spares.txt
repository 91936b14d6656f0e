# Spare cells taken by the netlist change, written by revb/map_spares.py; do not edit
# 'serves as' names the function where a spare stands in for another cell
spare              master                   takes the place of                           serves as       x um     y um
spare_04_ao        AO22x1_ASAP7_75t_R       eco_cell_2                                                 32.670   95.580
spare_04_buf_1     BUFx2_ASAP7_75t_R        hold_buffer_1                                              30.402   95.580
spare_04_inv_1     INVxp33_ASAP7_75t_R      eco_cell_1                                                 30.618   95.850

# spares used and left by master
AO22x1_ASAP7_75t_R       used   1  left   29
AOI22xp33_ASAP7_75t_R    used   0  left   30
BUFx2_ASAP7_75t_R        used   1  left   59
INVxp33_ASAP7_75t_R      used   1  left   59
NAND2xp33_ASAP7_75t_R    used   0  left   60
NOR2xp33_ASAP7_75t_R     used   0  left   60
OAI22xp33_ASAP7_75t_R    used   0  left   30
SDFHx1_ASAP7_75t_R       used   0  left   60
XOR2xp5_ASAP7_75t_R      used   0  left   30

# cells that the change leaves unloaded in place, since none may be removed: 0
