// Radix-2 transform engine running eight stages between buffers A and B.
module dpd_fft (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic        buffer,
  output logic        done,

  output logic        bufa_ce,
  output logic        bufa_we,
  output logic [6:0]  bufa_addr,
  output logic [63:0] bufa_wd,
  input  logic [63:0] bufa_rd,

  output logic        bufb_ce,
  output logic        bufb_we,
  output logic [6:0]  bufb_addr,
  output logic [63:0] bufb_wd,
  input  logic [63:0] bufb_rd
);

  // A stage requests its reads at counts 0 to 127 and the write of word w at
  // count w + 8, so the next stage reads only after the last word is written.
  localparam logic [7:0] WRITE_DELAY = 8'd8;
  localparam logic [7:0] LAST_COUNT = 8'd135;

  // STAGE CONTROL

  logic       running;
  logic [2:0] stage;
  logic [7:0] count;
  logic       source;      // buffer read by this stage, 1 for B
  logic       finishing;   // last write on the port

  logic       stage_end;
  logic       reading;
  logic       writing;

  assign stage_end = count == LAST_COUNT;
  assign reading = running & ~count[7];
  assign writing = running & (count >= WRITE_DELAY);

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      stage <= '0;
      count <= '0;
      source <= 1'b0;
      finishing <= 1'b0;
      done <= 1'b0;
    end else begin
      finishing <= running & stage_end & (stage == 3'd7);
      done <= finishing;
      if (start) begin
        running <= 1'b1;
        stage <= '0;
        count <= '0;
        source <= buffer;
      end else if (running) begin
        if (stage_end) begin
          count <= '0;
          stage <= stage + 3'd1;
          source <= ~source;
          running <= stage != 3'd7;
        end else begin
          count <= count + 8'd1;
        end
      end
    end
  end

  // MEMORY REQUESTS

  logic [6:0]  read_address;
  logic [6:0]  write_address;
  logic [63:0] write_word;
  logic        read_a;
  logic        read_b;
  logic        write_a;
  logic        write_b;

  // Butterflies are read in the order 0, 64, 1, 65 and so on.
  assign read_address = {count[0], count[6:1]};
  assign write_address = 7'(count - WRITE_DELAY);

  assign read_a = reading & ~source;
  assign read_b = reading & source;
  assign write_a = writing & source;
  assign write_b = writing & ~source;

  always_ff @(posedge clk) begin
    if (rst) begin
      bufa_ce <= 1'b0;
      bufa_we <= 1'b0;
      bufa_addr <= '0;
      bufa_wd <= '0;
      bufb_ce <= 1'b0;
      bufb_we <= 1'b0;
      bufb_addr <= '0;
      bufb_wd <= '0;
    end else begin
      bufa_ce <= read_a | write_a;
      bufa_we <= write_a;
      bufa_addr <= read_a ? read_address : (write_a ? write_address : '0);
      bufa_wd <= write_a ? write_word : '0;
      bufb_ce <= read_b | write_b;
      bufb_we <= write_b;
      bufb_addr <= read_b ? read_address : (write_b ? write_address : '0);
      bufb_wd <= write_b ? write_word : '0;
    end
  end

  // TWIDDLE EXPONENT

  logic [6:0]  index_requested;
  logic [6:0]  index_returned;
  logic [7:0]  exponent;
  logic [15:0] cosine;
  logic [15:0] minus_sine;

  always_ff @(posedge clk) begin
    index_requested <= read_address;
    index_returned <= index_requested;
  end

  assign exponent = {1'b0, index_returned} & (8'hff << stage);   // (j >> s) << s

  dpd_twiddle u_twiddle (
    .clk        (clk),
    .exponent   (exponent),
    .cosine     (cosine),
    .minus_sine (minus_sine)
  );

  // BUTTERFLY

  logic [63:0]        read_word;
  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;
  logic signed [16:0] sum_re;
  logic signed [16:0] sum_im;
  logic signed [16:0] difference_re;
  logic signed [16:0] difference_im;

  always_ff @(posedge clk) begin
    read_word <= source ? bufb_rd : bufa_rd;
  end

  assign a_re = read_word[15:0];
  assign a_im = read_word[31:16];
  assign b_re = read_word[47:32];
  assign b_im = read_word[63:48];

  always_ff @(posedge clk) begin
    sum_re <= a_re + b_re;
    sum_im <= a_im + b_im;
    difference_re <= a_re - b_re;
    difference_im <= a_im - b_im;
  end

  // SUM PATH

  // Adding bit 1 before the shift halves with ties to even. The result never
  // leaves 16 bits, so it needs no saturation. The sums then wait two cycles
  // for the products.
  logic [15:0] halved_re;
  logic [15:0] halved_im;
  logic [31:0] halved;
  logic [31:0] halved_delay;
  logic [31:0] sum_current;
  logic [31:0] sum_previous;

  assign halved_re = 16'((sum_re + 17'(sum_re[1])) >> 1);
  assign halved_im = 16'((sum_im + 17'(sum_im[1])) >> 1);

  always_ff @(posedge clk) begin
    halved <= {halved_im, halved_re};
    halved_delay <= halved;
    sum_current <= halved_delay;
    sum_previous <= sum_current;
  end

  // DIFFERENCE PATH

  logic [15:0] product_re;
  logic [15:0] product_im;
  logic [31:0] difference_previous;
  logic [63:0] difference_pair;

  dpd_fft_cmul #(
    .WIDTH (17),
    .SHIFT (16)
  ) u_cmul (
    .clk        (clk),
    .data_re    (difference_re),
    .data_im    (difference_im),
    .cosine     (cosine),
    .minus_sine (minus_sine),
    .product_re (product_re),
    .product_im (product_im)
  );

  always_ff @(posedge clk) begin
    difference_previous <= {product_im, product_re};
    difference_pair <= {product_im, product_re, difference_previous};
  end

  // OUTPUT WORDS

  // Even words carry the two sums and odd words the two differences of
  // butterflies j and j + 64.
  assign write_word = count[0] ? difference_pair : {sum_current, sum_previous};

endmodule
