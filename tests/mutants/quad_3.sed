# rtl/vpu_seq_store.sv
s/^            read_bank    = src_q\[t\]\[2:0\] + 3'(2 \* w);/            read_bank    = (src_q[t][2:0] ^ 3'd1) + 3'(2 * w);/
