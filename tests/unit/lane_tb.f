rtl/lzd_pkg.sv
rtl/lzd_feeder.sv
rtl/lzd_range_dec.sv
rtl/lzd_seq.sv
rtl/lzd_tok_fmt.sv
rtl/lzd_lane.sv
tests/unit/lane_tb.sv
