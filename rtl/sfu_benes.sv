// Sixteen-word Benes routing network of 2x2 exchange cells.
module sfu_benes (
  input  logic [831:0] channel_words,
  input  logic [55:0]  route,
  output logic [831:0] slot_words
);

  localparam int COLUMNS = 7;
  localparam int ROWS    = 8;

  // The recursion is unrolled column by column. Columns 1 to 3 split each
  // block of cells into an upper and a lower sub-network, and columns 4 to 6
  // merge them again in mirrored order. Port p of cell r of a column drives
  // word 2r+p of that column's output.
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    logic [831:0] words;

    for (genvar r = 0; r < ROWS; r++) begin : g_row
      logic [51:0] in_a;
      logic [51:0] in_b;

      if (c == 0) begin : g_input
        assign in_a = channel_words[52*(2*r)+:52];
        assign in_b = channel_words[52*(2*r+1)+:52];
      end else if (c < 4) begin : g_split
        localparam int SIZE  = ROWS >> (c - 1);
        localparam int BASE  = r - r % SIZE;
        localparam int SIDE  = (r % SIZE) / (SIZE / 2);
        localparam int INDEX = r % (SIZE / 2);

        assign in_a = g_column[c-1].words[52*(2*(BASE+2*INDEX)+SIDE)+:52];
        assign in_b = g_column[c-1].words[52*(2*(BASE+2*INDEX+1)+SIDE)+:52];
      end else begin : g_merge
        localparam int SIZE  = 1 << (c - 3);
        localparam int BASE  = r - r % SIZE;
        localparam int INDEX = r % SIZE;

        assign in_a = g_column[c-1].words[52*(2*(BASE+INDEX/2)+INDEX%2)+:52];
        assign in_b = g_column[c-1].words[52*(2*(BASE+SIZE/2+INDEX/2)+INDEX%2)+:52];
      end

      sfu_exchange_cell #(
        .WIDTH(52)
      ) u_cell (
        .swap (route[ROWS*c+r]),
        .in_a (in_a),
        .in_b (in_b),
        .out_a(words[52*(2*r)+:52]),
        .out_b(words[52*(2*r+1)+:52])
      );
    end
  end

  assign slot_words = g_column[COLUMNS-1].words;

endmodule
