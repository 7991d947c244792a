# Hand-off LEF with a die 10 um wider, reg_ack renamed and clk moved by 10 um
s/^  SIZE 2946\.7 BY /  SIZE 2956.7 BY /
s/^  PIN reg_ack$/  PIN reg_acknowledge/
s/^  END reg_ack$/  END reg_acknowledge/
/^  PIN clk$/,/^  END clk$/s/RECT  1438\.12 1971\.075 1438\.26 /RECT  1448.12 1971.075 1448.26 /
