// Behavioral ECLKSYNCB for simulation
`timescale 1ns / 1ps
module ECLKSYNCB (
    input  wire ECLKI,
    input  wire STOP,
    output wire ECLKO
);

    // STOP is taken on the falling edge so the output never glitches
    reg stopped;

    initial stopped = 1'b0;

    always @(negedge ECLKI)
        stopped <= STOP;

    assign ECLKO = ECLKI & !stopped;

endmodule
