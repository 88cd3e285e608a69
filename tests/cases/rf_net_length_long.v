// One register-file read port whose buffered read net runs several hundred um east to the
// operand registers, which rf_net_length_long.tcl adds and places. The scan chain enters at
// the operand registers and leaves through the register file.

module hog_engine (clk, scan_en, scan_in, scan_out, write_data, read_select);
  input clk;
  input scan_en;
  input scan_in;
  output scan_out;
  input write_data;
  input read_select;

  wire high;
  wire stored_0;
  wire stored_1;
  wire entry_select;
  wire quad_select;
  wire entry_data;
  wire read_data;
  wire read_data_buffered;
  wire shift_in;

  sg13g2_tiehi u_tie (.L_HI(high));

  // Storage and read address
  sg13g2_sdfrbpq_1 \u_register_file.gen_slice[0].gen_entry[0].gen_quad[0].stored$_DFF_P_  (.CLK(clk),
    .RESET_B(high), .D(write_data), .SCD(shift_in), .SCE(scan_en), .Q(stored_0));
  sg13g2_sdfrbpq_1 \u_register_file.gen_slice[0].gen_entry[4].gen_quad[0].stored$_DFF_P_  (.CLK(clk),
    .RESET_B(high), .D(write_data), .SCD(stored_0), .SCE(scan_en), .Q(stored_1));
  sg13g2_sdfrbpq_1 \u_register_file.entry_select[4]$_DFF_P_  (.CLK(clk), .RESET_B(high), .D(read_select),
    .SCD(stored_1), .SCE(scan_en), .Q(entry_select));
  sg13g2_sdfrbpq_1 \u_register_file.quad_select[0]$_SDFF_PP0_  (.CLK(clk), .RESET_B(high), .D(read_select),
    .SCD(entry_select), .SCE(scan_en), .Q(quad_select));

  // Scan link with a delay cell, not a read-port net
  sg13g2_dlygate4sd3_1 hold1 (.A(quad_select), .X(scan_out));

  // Read multiplexer and the buffer that drives every operand register
  sg13g2_mux2_1 _101_ (.A0(stored_0), .A1(stored_1), .S(entry_select), .X(entry_data));
  sg13g2_and2_1 _102_ (.A(entry_data), .B(quad_select), .X(read_data));
  sg13g2_buf_16 rebuffer1 (.A(read_data), .X(read_data_buffered));
endmodule
