// Two buses ORed bit by bit. The OR gates stay a module of their own, so that synthesis keeps the first bus as
// a net of its own and does not fold the second into the logic that makes it.
(* keep_hierarchy *)
module bus_join #(
    parameter int WIDTH = 1
) (
    input  logic [WIDTH-1:0] value,
    input  logic [WIDTH-1:0] extra,
    output logic [WIDTH-1:0] joined
);

    assign joined = value | extra;

endmodule
