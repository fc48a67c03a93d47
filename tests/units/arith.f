rtl/mtb_fp_round.sv
rtl/mtb_recip_step.sv
rtl/mtb_recip.sv
rtl/mtb_fmul.sv
rtl/mtb_fma.sv
rtl/mtb_snap.sv
tests/units/mtb_arith_tb.sv
