// Twiddle factors W^m = exp(-j 2 pi m / N3) for the DFT across subbands
module vt_twiddle_table (
  input             clk,
  input             reset_n,
  input             scan_en,
  input             start,
  input      [4:0]  start_count,
  input             request,
  input      [4:0]  index,
  output reg [35:0] twiddle
);

  // Pairs {round(2^16 cos), round(2^16 sin)} of 2 pi m / N3, at {N3, m} for
  // m = 0 to N3/2. The upper half of each N3 is the conjugate of the mirrored
  // entry, so the sine changes sign there.
  localparam [35*16*32-1:0] TABLE = {
    // N3 = 20 to 31 are never used
    {192{35'd0}},
    // N3 = 19, m = 9 down to 0
    {6{35'd0}},
    -18'sd64642, 17'd10787,
    -18'sd57637, 17'd31192,
    -18'sd44386, 17'd48216,
    -18'sd26326, 17'd60016,
    -18'sd5412, 17'd65312,
    18'sd16088, 17'd63531,
    18'sd35845, 17'd54865,
    18'sd51717, 17'd40253,
    18'sd61985, 17'd21280,
    18'sd65536, 17'd0,
    // N3 = 18, m = 9 down to 0
    {6{35'd0}},
    -18'sd65536, 17'd0,
    -18'sd61584, 17'd22415,
    -18'sd50203, 17'd42126,
    -18'sd32768, 17'd56756,
    -18'sd11380, 17'd64540,
    18'sd11380, 17'd64540,
    18'sd32768, 17'd56756,
    18'sd50203, 17'd42126,
    18'sd61584, 17'd22415,
    18'sd65536, 17'd0,
    // N3 = 17, m = 8 down to 0
    {7{35'd0}},
    -18'sd64420, 17'd12042,
    -18'sd55720, 17'd34500,
    -18'sd39494, 17'd52299,
    -18'sd17935, 17'd63034,
    18'sd6047, 17'd65256,
    18'sd29212, 17'd58665,
    18'sd48432, 17'd44151,
    18'sd61111, 17'd23674,
    18'sd65536, 17'd0,
    // N3 = 16, m = 8 down to 0
    {7{35'd0}},
    -18'sd65536, 17'd0,
    -18'sd60547, 17'd25080,
    -18'sd46341, 17'd46341,
    -18'sd25080, 17'd60547,
    18'sd0, 17'd65536,
    18'sd25080, 17'd60547,
    18'sd46341, 17'd46341,
    18'sd60547, 17'd25080,
    18'sd65536, 17'd0,
    // N3 = 15, m = 7 down to 0
    {8{35'd0}},
    -18'sd64104, 17'd13626,
    -18'sd53020, 17'd38521,
    -18'sd32768, 17'd56756,
    -18'sd6850, 17'd65177,
    18'sd20252, 17'd62328,
    18'sd43852, 17'd48703,
    18'sd59870, 17'd26656,
    18'sd65536, 17'd0,
    // N3 = 14, m = 7 down to 0
    {8{35'd0}},
    -18'sd65536, 17'd0,
    -18'sd59046, 17'd28435,
    -18'sd40861, 17'd51238,
    -18'sd14583, 17'd63893,
    18'sd14583, 17'd63893,
    18'sd40861, 17'd51238,
    18'sd59046, 17'd28435,
    18'sd65536, 17'd0,
    // N3 = 13, m = 6 down to 0
    {9{35'd0}},
    -18'sd63632, 17'd15684,
    -18'sd49054, 17'd43458,
    -18'sd23239, 17'd61277,
    18'sd7899, 17'd65058,
    18'sd37229, 17'd53935,
    18'sd58029, 17'd30456,
    18'sd65536, 17'd0,
    // N3 = 12, m = 6 down to 0
    {9{35'd0}},
    -18'sd65536, 17'd0,
    -18'sd56756, 17'd32768,
    -18'sd32768, 17'd56756,
    18'sd0, 17'd65536,
    18'sd32768, 17'd56756,
    18'sd56756, 17'd32768,
    18'sd65536, 17'd0,
    // N3 = 11, m = 5 down to 0
    {10{35'd0}},
    -18'sd62881, 17'd18464,
    -18'sd42917, 17'd49529,
    -18'sd9327, 17'd64869,
    18'sd27225, 17'd59614,
    18'sd55132, 17'd35431,
    18'sd65536, 17'd0,
    // N3 = 10, m = 5 down to 0
    {10{35'd0}},
    -18'sd65536, 17'd0,
    -18'sd53020, 17'd38521,
    -18'sd20252, 17'd62328,
    18'sd20252, 17'd62328,
    18'sd53020, 17'd38521,
    18'sd65536, 17'd0,
    // N3 = 9, m = 4 down to 0
    {11{35'd0}},
    -18'sd61584, 17'd22415,
    -18'sd32768, 17'd56756,
    18'sd11380, 17'd64540,
    18'sd50203, 17'd42126,
    18'sd65536, 17'd0,
    // N3 = 8, m = 4 down to 0
    {11{35'd0}},
    -18'sd65536, 17'd0,
    -18'sd46341, 17'd46341,
    18'sd0, 17'd65536,
    18'sd46341, 17'd46341,
    18'sd65536, 17'd0,
    // N3 = 7, m = 3 down to 0
    {12{35'd0}},
    -18'sd59046, 17'd28435,
    -18'sd14583, 17'd63893,
    18'sd40861, 17'd51238,
    18'sd65536, 17'd0,
    // N3 = 6, m = 3 down to 0
    {12{35'd0}},
    -18'sd65536, 17'd0,
    -18'sd32768, 17'd56756,
    18'sd32768, 17'd56756,
    18'sd65536, 17'd0,
    // N3 = 5, m = 2 down to 0
    {13{35'd0}},
    -18'sd53020, 17'd38521,
    18'sd20252, 17'd62328,
    18'sd65536, 17'd0,
    // N3 = 4, m = 2 down to 0
    {13{35'd0}},
    -18'sd65536, 17'd0,
    18'sd0, 17'd65536,
    18'sd65536, 17'd0,
    // N3 = 3, m = 1 down to 0
    {14{35'd0}},
    -18'sd32768, 17'd56756,
    18'sd65536, 17'd0,
    // N3 = 2, m = 1 down to 0
    {14{35'd0}},
    -18'sd65536, 17'd0,
    18'sd65536, 17'd0,
    // N3 = 1, m = 0
    {15{35'd0}},
    18'sd65536, 17'd0,
    // N3 = 0 is never used
    {16{35'd0}}
  };

  reg [4:0] subband_count;

  wire count_clk;

  vt_clock_gate u_count_gate (
    .clk       (clk),
    .reset_n   (reset_n),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always @(posedge count_clk) begin
    subband_count <= start_count;
  end

  // Fold into the stored half
  wire       upper = {index, 1'b0} > {1'b0, subband_count};
  wire [3:0] mirrored = subband_count[3:0] - index[3:0];
  wire [3:0] folded = upper ? mirrored : index[3:0];

  reg [3:0] entry;
  reg       entry_upper;
  reg       lookup;

  wire entry_clk;

  vt_clock_gate u_entry_gate (
    .clk       (clk),
    .reset_n   (reset_n),
    .enable    (request),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  always @(posedge clk) begin
    lookup <= request & reset_n;
  end

  always @(posedge entry_clk) begin
    entry <= folded;
    entry_upper <= upper;
  end

  // Look up
  wire [34:0]        pair = TABLE[35*{subband_count, entry} +: 35];
  wire signed [17:0] cosine = pair[34:17];
  wire signed [17:0] sine = {1'b0, pair[16:0]};

  wire twiddle_clk;

  vt_clock_gate u_twiddle_gate (
    .clk       (clk),
    .reset_n   (reset_n),
    .enable    (lookup),
    .scan_en   (scan_en),
    .gated_clk (twiddle_clk)
  );

  always @(posedge twiddle_clk) begin
    twiddle <= {entry_upper ? sine : -sine, cosine};
  end

endmodule
