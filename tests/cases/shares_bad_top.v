// Input for the share check: a top made mostly of hold buffers and SLVT cells, which the check must fail
module lupine_iob (a, y);
    input a;
    output y;
    wire n1;
    wire n2;
    wire n3;
    wire n4;
    BUFx2_ASAP7_75t_R hold1 (.A(a), .Y(n1));
    BUFx2_ASAP7_75t_R hold2 (.A(n1), .Y(n2));
    BUFx2_ASAP7_75t_R hold3 (.A(n2), .Y(n3));
    INVx1_ASAP7_75t_SL u_invert0 (.A(n3), .Y(n4));
    INVx1_ASAP7_75t_SL u_invert1 (.A(n4), .Y(y));
endmodule
