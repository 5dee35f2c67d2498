rtl/scb_sync2.sv
rtl/scb_reset_sync.sv
rtl/scb_reset_guard.sv
rtl/scb_core_reset.sv
rtl/scb_ingress_skid.sv
rtl/scb_ingress_switch.sv
rtl/scb_spine_midway.sv
rtl/scb_slice_port.sv
rtl/scb_drain_buffer.sv
rtl/scb_stream_out.sv
rtl/scb_drain_arbiter.sv
rtl/scb_slot_counter.sv
rtl/scb_reg_frontend.sv
rtl/scb_core_regs.sv
rtl/scb_bist_ctrl.sv
rtl/scb_top.sv
