// Picks the LANES + 1 reference samples of one beat out of three consecutive window words.
// Sample n of the block row lies at clamp(start + n, 0, limit) within the words, which
// also repeats the edge column at either picture edge.
module mctf_mc_aligner
  import mctf_pkg::*;
#(
  localparam int BEAT_BITS = BEATS > 1 ? $clog2(BEATS) : 1
) (
  input  logic [255:0]            read_data,
  input  logic [1:0]              rotation,
  input  logic signed [5:0]       start,
  input  logic [4:0]              limit,
  input  logic [BEAT_BITS-1:0]    beat,
  output logic [8*(LANES+1)-1:0]  samples
);

  // Words wb, wb + 1 and wb + 2 sit in SRAMs wb, wb + 1 and wb + 2 modulo 4.
  logic [63:0]  word [3];
  logic [191:0] words;

  for (genvar i = 0; i < 3; i++) begin : g_word
    logic [1:0] sram;

    assign sram = rotation + 2'(i);
    assign word[i] = read_data[64*sram +: 64];
  end

  assign words = {word[2], word[1], word[0]};

  // One multiplexer per sample. Lane j never selects past sample (BEATS - 1) LANES + j + 7,
  // so its multiplexer is cut to that many inputs.
  for (genvar j = 0; j <= LANES; j++) begin : g_sample
    localparam int TOP = (BEATS - 1) * LANES + j + 7 < 23 ? (BEATS - 1) * LANES + j + 7 : 23;

    logic signed [6:0]    position;
    logic [4:0]           select;
    logic [8*TOP+7:0]     candidates;

    assign position = 7'(start) + 7'(LANES * beat) + 7'(j);
    assign select = position < 7'sd0 ? 5'd0
                  : position > $signed({2'b00, limit}) ? limit
                  : position[4:0];
    assign candidates = words[8*TOP+7:0];
    assign samples[8*j +: 8] = candidates[8*select +: 8];
  end

endmodule
