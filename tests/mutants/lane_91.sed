# rtl/vpu_fma_pipe.sv
s/^module vpu_fma_pipe (/module vpu_fma_pipe #(\n  parameter bit MUTANT = 1'b0\n) (/
s/| result_valid | ~rst_n;$/| result_valid | (MUTANT ? rst_n : ~rst_n);/
# rtl/vpu_lane.sv
s/^    vpu_fma_pipe u_fma (/    vpu_fma_pipe #(.MUTANT(p == 1)) u_fma (/
