# rtl/vpu_store_path.sv
s/^  assign credit_in   = credit_q && st_link_up;/  assign credit_in   = credit_q \&\& 1'b1;/
