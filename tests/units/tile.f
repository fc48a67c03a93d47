tb/cells/ICGx1_ASAP7_75t_R.sv
rtl/mtb_pkg.sv
rtl/mtb_clock_gate.sv
rtl/mtb_sync.sv
rtl/mtb_fp_round.sv
rtl/mtb_recip_step.sv
rtl/mtb_recip.sv
rtl/mtb_fmul.sv
rtl/mtb_fma.sv
rtl/mtb_snap.sv
rtl/mtb_input_buffer.sv
rtl/mtb_sequencer.sv
rtl/mtb_bounds.sv
rtl/mtb_walker.sv
rtl/mtb_event_count.sv
rtl/mtb_ring_node.sv
rtl/mtb_tile.sv
tests/units/mtb_tile_tb.sv
