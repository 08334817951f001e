// A bus that leaves its block only while enabled. The AND gates stay a module of their own, so that synthesis
// cannot fold them into the logic that reads the bus, where the bus would then run unmasked to every reader.
(* keep_hierarchy *)
module bus_mask #(
    parameter int WIDTH = 1
) (
    input  logic [WIDTH-1:0] value,
    input  logic             enable,
    output logic [WIDTH-1:0] masked
);

    assign masked = value & {WIDTH{enable}};

endmodule
