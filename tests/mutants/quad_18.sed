# rtl/vpu_sram_2p128x64.sv
s/^    \.enable      (rd_en),$/    .enable      (1'b1),/
