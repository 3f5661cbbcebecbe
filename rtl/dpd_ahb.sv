// AHB-Lite register slave with the settings, start request and readback on fabric_clk.
module dpd_ahb (
  input  logic         clk,
  input  logic         rst,

  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,

  output logic         start_req,
  input  logic         start_ack,
  input  logic         core_busy,
  input  logic         core_ready,
  input  logic         rejected,

  output logic         rb_req,
  output logic [5:0]   rb_index,
  input  logic         rb_ack,
  input  logic [31:0]  rb_data,

  output logic [255:0] launch_mask,
  output logic [31:0]  launch_lambda,
  output logic [31:0]  launch_mu,
  output logic [31:0]  launch_gain,
  output logic [1:0]   launch_chain,
  output logic         launch_restart
);

  // REGISTER MAP

  localparam logic [5:0]  WORD_ID       = 6'd0;
  localparam logic [5:0]  WORD_CONTROL  = 6'd1;
  localparam logic [5:0]  WORD_STATUS   = 6'd2;
  localparam logic [5:0]  WORD_CHAIN    = 6'd3;
  localparam logic [5:0]  WORD_DAMPING  = 6'd4;
  localparam logic [5:0]  WORD_STEP     = 6'd5;
  localparam logic [5:0]  WORD_GAIN     = 6'd6;
  localparam logic [5:0]  WORD_RB_LAST  = 6'd50;

  localparam logic [31:0] IDENTIFIER    = 32'h5744_0001;
  localparam logic [31:0] STEP_RESET    = 32'h3F80_0000;
  localparam logic [31:0] GAIN_RESET    = 32'h0000_4000;

  typedef enum logic [2:0] {
    IDLE,
    CONTROL_WAIT,
    RB_LAUNCH,
    RB_WAIT,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t      state;
  state_t      state_next;

  logic [1:0]  chain;
  logic [31:0] damping;
  logic [31:0] step;
  logic [31:0] gain;
  logic [31:0] mask [8];

  logic        write_pending;               // zero-wait write in its data phase
  logic        start_pending;               // accepted START in its last data phase cycle
  logic [5:0]  data_word;                   // word index of the data phase

  // ADDRESS DECODE

  logic       address_phase;
  logic [5:0] word;
  logic       register_space;
  logic       readback_space;
  logic       mask_word;
  logic       writable;
  logic       legal;

  assign address_phase  = hsel && hready && htrans[1];
  assign word           = haddr[7:2];
  assign register_space = haddr[11:8] == 4'h0;
  assign readback_space = haddr[11:8] == 4'h1 && word <= WORD_RB_LAST;
  assign mask_word      = word[5:3] == 3'b001;
  assign writable       = register_space && (mask_word || (word >= WORD_CHAIN && word <= WORD_GAIN));
  assign legal          = hsize == 3'b010 && haddr[1:0] == 2'b00
                          && (readback_space || (register_space && (mask_word || word <= WORD_GAIN)));

  // SETTINGS AFTER THE PENDING WRITE
  // Reads decode from these, so a read in the transfer after a write returns the new value.

  logic [1:0]  chain_next;
  logic [31:0] damping_next;
  logic [31:0] step_next;
  logic [31:0] gain_next;
  logic [31:0] mask_next [8];

  always_comb begin
    chain_next   = chain;
    damping_next = damping;
    step_next    = step;
    gain_next    = gain;
    mask_next    = mask;
    if (write_pending) begin
      case (data_word)
        WORD_CHAIN:   chain_next = hwdata[1:0];
        WORD_DAMPING: damping_next = hwdata;
        WORD_STEP:    step_next = hwdata;
        WORD_GAIN:    gain_next = hwdata;
        default:      mask_next[data_word[2:0]] = hwdata;
      endcase
    end
  end

  // STATUS AND START

  logic busy;
  logic start_write;
  logic start_accept;
  logic start_refused;

  assign busy          = start_req || start_pending || start_ack || core_busy;
  assign start_write   = state == CONTROL_WAIT && hwdata[0];
  assign start_accept  = start_write && !busy && core_ready;
  assign start_refused = start_write && (busy || !core_ready);

  // READ DATA

  logic [31:0] read_value;

  always_comb begin
    case (word)
      WORD_ID:      read_value = IDENTIFIER;
      WORD_STATUS:  read_value = {29'b0, rejected, core_ready, busy};
      WORD_CHAIN:   read_value = {30'b0, chain_next};
      WORD_DAMPING: read_value = damping_next;
      WORD_STEP:    read_value = step_next;
      WORD_GAIN:    read_value = gain_next;
      default:      read_value = mask_word ? mask_next[word[2:0]] : 32'b0;
    endcase
  end

  // TRANSFER STATE
  // A CONTROL write gets one wait state, because whether it ends with ERROR depends on
  // its write data.

  state_t address_state;

  always_comb begin
    if (!address_phase)
      address_state = IDLE;
    else if (!legal)
      address_state = ERROR_FIRST;
    else if (hwrite && register_space && word == WORD_CONTROL)
      address_state = CONTROL_WAIT;
    else if (!hwrite && readback_space)
      address_state = core_ready ? RB_LAUNCH : ERROR_FIRST;
    else
      address_state = IDLE;
  end

  always_comb begin
    state_next = state;
    case (state)
      IDLE:         state_next = address_state;
      ERROR_SECOND: state_next = address_state;
      CONTROL_WAIT: state_next = start_refused ? ERROR_FIRST : IDLE;
      RB_LAUNCH: begin
        if (!core_ready)
          state_next = ERROR_FIRST;
        else if (!rb_ack)
          state_next = RB_WAIT;
      end
      RB_WAIT: begin
        if (!core_ready)
          state_next = ERROR_FIRST;
        else if (rb_ack)
          state_next = IDLE;
      end
      ERROR_FIRST:  state_next = ERROR_SECOND;
      default:      state_next = IDLE;
    endcase
  end

  logic address_taken;
  logic readback_done;

  assign address_taken = (state == IDLE || state == ERROR_SECOND) && address_phase && legal;
  assign readback_done = state == RB_WAIT && core_ready && rb_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= IDLE;
      hreadyout     <= 1'b1;
      hresp         <= 1'b0;
      hrdata        <= 32'b0;
      write_pending <= 1'b0;
      data_word     <= 6'b0;
    end else begin
      state         <= state_next;
      hreadyout     <= state_next == IDLE || state_next == ERROR_SECOND;
      hresp         <= state_next == ERROR_FIRST || state_next == ERROR_SECOND;
      write_pending <= address_taken && hwrite && writable;
      if (address_taken)
        data_word <= word;
      if (address_taken && !hwrite && register_space)
        hrdata <= read_value;
      else if (readback_done)
        hrdata <= rb_data;
    end
  end

  // SETTINGS REGISTERS

  always_ff @(posedge clk) begin
    if (rst) begin
      chain   <= 2'b0;
      damping <= 32'b0;
      step    <= STEP_RESET;
      gain    <= GAIN_RESET;
      for (int n = 0; n < 8; n++)
        mask[n] <= 32'b0;
    end else begin
      chain   <= chain_next;
      damping <= damping_next;
      step    <= step_next;
      gain    <= gain_next;
      mask    <= mask_next;
    end
  end

  // START REQUEST
  // An accepted START is answered after its wait state and raises the request at the
  // end of its data phase, where a write takes effect. The request drops on the
  // acknowledge, or when the core goes into reset, so that a core reset never leaves
  // it waiting.

  always_ff @(posedge clk) begin
    if (rst)
      start_pending <= 1'b0;
    else
      start_pending <= start_accept;
  end

  always_ff @(posedge clk) begin
    if (rst)
      start_req <= 1'b0;
    else if (start_pending)
      start_req <= 1'b1;
    else if (start_ack || !core_ready)
      start_req <= 1'b0;
  end

  // Launch registers have no reset and change only on an accepted START.
  always_ff @(posedge clk) begin
    if (start_accept) begin
      launch_mask    <= {mask[7], mask[6], mask[5], mask[4], mask[3], mask[2], mask[1], mask[0]};
      launch_lambda  <= damping;
      launch_mu      <= step;
      launch_gain    <= gain;
      launch_chain   <= chain;
      launch_restart <= hwdata[1];
    end
  end

  // READBACK REQUEST
  // A readback launches only after the acknowledge of the previous one has fallen.

  logic readback_launch;

  assign readback_launch = state == RB_LAUNCH && core_ready && !rb_ack;

  always_ff @(posedge clk) begin
    if (rst)
      rb_req <= 1'b0;
    else if (readback_launch)
      rb_req <= 1'b1;
    else if (state == RB_WAIT && (rb_ack || !core_ready))
      rb_req <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (readback_launch)
      rb_index <= data_word;
  end

endmodule
