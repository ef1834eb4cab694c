module str_bank (in_valid, out_valid, scan_in, scan_out);
 input in_valid;
 output out_valid;
 input scan_in;
 output scan_out;

 wire valid_n;
 wire scan_n;
 wire scan_late;

 INVx2_ASAP7_75t_L inverter (.A(in_valid), .Y(valid_n));
 INVxp33_ASAP7_75t_SL inverter_fast (.A(valid_n), .Y(out_valid));
 HB1xp67_ASAP7_75t_L hold_buffer (.A(scan_in), .Y(scan_late));
 INVx3_ASAP7_75t_L scan_inverter (.A(scan_late), .Y(scan_n));
 INVx2_ASAP7_75t_L scan_output (.A(scan_n), .Y(scan_out));
endmodule
