# rtl/vpu_lane_cmd.sv
s/(from_bank\[OBUF_STORE\] | (buffer_half\[OBUF_STORE\] == 1'(h)))/(1'b0 | (buffer_half[OBUF_STORE] == 1'(h)))/
