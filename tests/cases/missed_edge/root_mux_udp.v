// Clock root mux as a user-defined primitive
primitive root_mux_table (X, A0, A1, S);
    output X;
    input A0, A1, S;
    table
    //  A0 A1 S : X
        0  ?  0 : 0;
        1  ?  0 : 1;
        ?  0  1 : 0;
        ?  1  1 : 1;
        0  0  ? : 0;
        1  1  ? : 1;
    endtable
endprimitive

module root_mux (
    output wire X,
    input  wire A0,
    input  wire A1,
    input  wire S
);
    root_mux_table u_table (X, A0, A1, S);
endmodule
