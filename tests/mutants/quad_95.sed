# rtl/vpu_quad.sv
s/^    lane0_cmd.ld_word = cmd_ld_word;/&\n    lane0_cmd.st_en   = 1'b1;/
