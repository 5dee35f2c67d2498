rtl/scb_pkg.sv
rtl/scb_input_fifo.sv
rtl/scb_occasion_map.sv
rtl/scb_weight.sv
rtl/scb_combine.sv
rtl/scb_bank_arbiter.sv
rtl/scb_bank_mem.sv
rtl/scb_metric_rf.sv
rtl/scb_event_fifo.sv
rtl/scb_wordpath.sv
macros/fakeram_256x64.v
tb/unit/wordpath_tb.sv
