/^ *output res_out_valid;/a\
 wire res_out_valid_early;
/u_result_station\.out_valid\$/,/;/s/\.Q(\([^)]*\)));/.Q(res_out_valid_early));\
 sky130_fd_sc_hd__dfxtp_1 extra_stage (.CLK(clk), .D(res_out_valid_early), .Q(\1));/
