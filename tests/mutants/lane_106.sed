# rtl/vpu_fma_pipe.sv
s/^module vpu_fma_pipe (/module vpu_fma_pipe #(\n  parameter bit MUTANT = 1'b0\n) (/
s/= in_valid | valid_e1 | valid_e2 | valid_e3 | result_valid/= (in_valid | valid_e1 | valid_e2 | valid_e3 | MUTANT) | result_valid/
# rtl/vpu_lane.sv
s/^    vpu_fma_pipe u_fma (/    vpu_fma_pipe #(.MUTANT(p == 2)) u_fma (/
