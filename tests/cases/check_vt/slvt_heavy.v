module str_bank (a, b, c, y, carry);
 input a;
 input b;
 input c;
 output y;
 output carry;

 wire sum;
 wire product;

 XOR2x2_ASAP7_75t_SL u_sum (.A(a), .B(b), .Y(sum));
 MAJx2_ASAP7_75t_SL u_carry (.A(a), .B(b), .C(c), .Y(carry));
 AND2x2_ASAP7_75t_L u_and (.A(sum), .B(c), .Y(product));
 BUFx2_ASAP7_75t_L u_buf (.A(product), .Y(y));
endmodule
