// ===========================================================================
// event_select.v
// Eight-way select as a chain of four LUTs per bit
// ===========================================================================

module event_select #(
    parameter WIDTH = 1
) (
    input  wire [8*WIDTH-1:0] data,
    input  wire [3:0]         pair,
    input  wire               odd,
    output wire [WIDTH-1:0]   picked
);

    // -----------------------------------------------------------------------
    // Chain
    // -----------------------------------------------------------------------
    // pair is one-hot over the chip pairs 0-1, 2-3, 4-5 and 6-7, and odd is
    // bit 0 of the chip number. The stage of the granted pair picks its bit
    // with the odd flag, which reaches it unchanged through the stages
    // before, and every other stage passes its input on. Each stage has four
    // inputs, one LUT, where an AND-OR with a one-hot select takes five
    // LUTs a bit. The keep attributes hold the stage boundaries through LUT
    // mapping. pair and odd must come straight from registers: logic in
    // front of them is merged into the stages, which then take a buffer LUT
    // for every kept boundary, three times the size. With no pair selected
    // the output is the odd flag.
    genvar position;
    generate
        for (position = 0; position < WIDTH; position = position + 1) begin : bits
            (* keep *) wire stage_0;
            (* keep *) wire stage_1;
            (* keep *) wire stage_2;

            assign stage_0 = pair[0] ? (odd ? data[1*WIDTH + position] : data[0*WIDTH + position])
                                     : odd;
            assign stage_1 = pair[1] ? (stage_0 ? data[3*WIDTH + position] : data[2*WIDTH + position])
                                     : stage_0;
            assign stage_2 = pair[2] ? (stage_1 ? data[5*WIDTH + position] : data[4*WIDTH + position])
                                     : stage_1;
            assign picked[position] = pair[3] ? (stage_2 ? data[7*WIDTH + position]
                                                         : data[6*WIDTH + position])
                                              : stage_2;
        end
    endgenerate

endmodule
