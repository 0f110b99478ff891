sim/ICGx1_ASAP7_75t_R.sv
sim/fakeram_256x64.sv
sim/fakeram7_256x32.sv
rtl/rob_pkg.sv
rtl/rob_ahb_slave.sv
rtl/rob_allocator.sv
rtl/rob_bank.sv
rtl/rob_bank_first_free.sv
rtl/rob_clock_gate.sv
rtl/rob_config_cdc.sv
rtl/rob_control.sv
rtl/rob_crossbar.sv
rtl/rob_delay.sv
rtl/rob_descriptor_fifo.sv
rtl/rob_engine.sv
rtl/rob_engine_queue.sv
rtl/rob_engine_release.sv
rtl/rob_event_counters.sv
rtl/rob_ingress_lane.sv
rtl/rob_link_network.sv
rtl/rob_read_arbiter.sv
rtl/rob_read_port.sv
rtl/rob_reset_sync.sv
rtl/rob_secded_decode.sv
rtl/rob_secded_encode.sv
rtl/rob_slice.sv
rtl/rob_sram_256x32.sv
rtl/rob_sram_256x64.sv
rtl/rob_status_cdc.sv
rtl/rob_sync.sv
rtl/rob_top.sv
tb/rob_tb_pkg.sv
tb/rob_tb_ahb.sv
tb/rob_tb.sv
