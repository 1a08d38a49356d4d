// Clock gate cell for the equivalence proof (formal/reset_equiv.sh): the
// gated clock as the AND of the clock and the enable, without the cell's
// enable latch.
//
// The cell's latch is transparent while CLK is low, so at each rising edge of
// CLK the gated clock rises exactly when ENA | SE was high before the edge,
// which is what this model gives at the same edges. Yosys's equivalence
// flow has no model of a latch. Both designs of the proof use this model, and
// the latch of each holds only ENA | SE, whose two copies the proof pairs and
// proves equal, so leaving the latch out hides no difference between them.
module ICGx1_ASAP7_75t_L (
    input  wire ENA,
    input  wire SE,
    input  wire CLK,
    output wire GCLK
);

    assign GCLK = CLK & (ENA | SE);

endmodule
