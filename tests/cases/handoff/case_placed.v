// The hand-off cases' block placed as a cell
module case_placed (data_in, data_out);
 input data_in;
 output data_out;
 case_block u_case_block (.data_in(data_in), .data_out(data_out));
endmodule
