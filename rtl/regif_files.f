rtl/exc_axi_slave.sv
rtl/exc_reg_master.sv
