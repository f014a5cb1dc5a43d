# rtl/vpu_seq_table.sv
s/^  parameter int COLUMNS = SEQ_READ_EDGES$/&,\n  parameter bit MUTANT  = 1'b0/
s/^      busy\[c\] = busy_q\[c\] | ((offer_q\[c\] | prior\[c\]) & {ROWS{take_q\[c \/ GROUP\]}});/      busy[c] = busy_q[c] | ((offer_q[c] | prior[c]) \& {ROWS{take_q[c \/ GROUP]}}\n                                \& ~(ROWS'(MUTANT \&\& c == 35) << 4));/
# rtl/vpu_seq.sv
s/^  vpu_seq_table #(.ROWS(BANKS), .COLUMNS(READ_EDGES)) u_read_table (/  vpu_seq_table #(.ROWS(BANKS), .COLUMNS(READ_EDGES), .MUTANT(1'b1)) u_read_table (/
