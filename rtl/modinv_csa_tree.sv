// Carry-save adder tree

module modinv_csa_tree
  import modinv_pkg::*;
#(
  parameter int ROWS = 3,
  parameter int WIDTH = 8,
  parameter int LEVELS = 16,
  localparam int OUT_ROWS = compressed_rows(ROWS, LEVELS)
) (
  input  logic [WIDTH-1:0] rows [ROWS],
  output logic [WIDTH-1:0] reduced [OUT_ROWS]
);

  localparam int GROUPS = ROWS / 3;
  localparam int REST = ROWS % 3;
  localparam int NEXT_ROWS = 2 * GROUPS + REST;

  if (LEVELS == 0 || ROWS <= 2) begin : g_done
    assign reduced = rows;
  end else begin : g_level
    logic [WIDTH-1:0] next_rows [NEXT_ROWS];

    // compress each group of three rows with full adders
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] first;
      logic [WIDTH-1:0] second;
      logic [WIDTH-1:0] third;

      assign first = rows[3 * group];
      assign second = rows[3 * group + 1];
      assign third = rows[3 * group + 2];
      assign next_rows[2 * group] = first ^ second ^ third;
      assign next_rows[2 * group + 1] = ((first & second) | (first & third) | (second & third)) << 1;
    end

    // pass the leftover rows to the next level
    for (genvar rest = 0; rest < REST; rest++) begin : g_rest
      assign next_rows[2 * GROUPS + rest] = rows[3 * GROUPS + rest];
    end

    modinv_csa_tree #(
      .ROWS   (NEXT_ROWS),
      .WIDTH  (WIDTH),
      .LEVELS (LEVELS - 1)
    ) u_next (
      .rows    (next_rows),
      .reduced (reduced)
    );
  end

endmodule
