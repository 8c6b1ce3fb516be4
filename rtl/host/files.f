rtl/host/host_port_pkg.sv
rtl/host/rgmii_receive.sv
rtl/host/mac_receive.sv
rtl/host/gray_decoder.sv
rtl/host/receive_frame_fifo.sv
rtl/host/transmit_frame_fifo.sv
rtl/host/mac_transmit.sv
rtl/host/host_registers.sv
rtl/host/mdio_master.sv
rtl/host/command_processor.sv
rtl/host/reply_builder.sv
rtl/host/host_port.sv
