// Clock root mux as a continuous assignment
module root_mux (
    output wire X,
    input  wire A0,
    input  wire A1,
    input  wire S
);
    assign X = (~S & A0) | (S & A1);
endmodule
