// ===========================================================================
// yosys_tbuf.v
// Tristate buffer left in a netlist by synthesis
// ===========================================================================

`timescale 1ps / 1ps

module \$_TBUF_ (
    input  wire A,
    input  wire E,
    output wire Y
);

    assign Y = E ? A : 1'bz;

endmodule
