// Load port with its four-entry FIFO, burst counter and the state of two banks.
module mac_load #(
  parameter int DATA_BITS = 128
) (
  input  logic                      clk,
  input  logic                      reset,

  // STREAM
  input  logic [DATA_BITS-1:0]      tdata,
  input  logic                      tvalid,
  output logic                      tready,
  input  logic                      tlast,
  input  logic                      tdest,

  // SRAM WRITE
  output logic [1:0]                write_enable,     // per bank
  output logic [7:0]                write_address,
  output logic [DATA_BITS-1:0]      write_data,

  // BANK STATE
  input  logic [1:0]                release_bank,     // last read of a releasing pass
  output logic [1:0]                loaded,
  output logic [1:0]                loading_done,     // last write at the next edge
  output logic [1:0][7:0]           last_address,     // length minus one

  output logic                      burst_long
);

  localparam int DEPTH = 4;

  // FIFO ENTRIES
  logic [DEPTH-1:0]                 entry_valid;
  logic [DEPTH-1:0][DATA_BITS-1:0]  entry_data;
  logic [DEPTH-1:0][7:0]            entry_address;
  logic [DEPTH-1:0]                 entry_bank;
  logic [DEPTH-1:0]                 entry_last;
  logic [DEPTH-1:0]                 entry_write;     // clear for a TLAST beat beyond word 255

  // BURST STATE
  logic                             burst_open;
  logic                             burst_bank;
  logic [8:0]                       beat_count;

  // HEAD AND BANKS
  logic                             pop;
  logic                             tready_q;
  logic                             burst_long_q;

  // INCOMING BEAT
  logic                             accept;
  logic                             beat_bank;
  logic [8:0]                       beat_index;
  logic                             beyond;
  logic                             push;
  logic [7:0]                       beat_address;

  assign accept = tvalid & tready_q;
  assign beat_bank = burst_open ? burst_bank : tdest;
  assign beat_index = burst_open ? beat_count : 9'd0;
  assign beyond = beat_index[8];
  assign push = accept & (~beyond | tlast);
  assign beat_address = beyond ? 8'hff : beat_index[7:0];

  // BURST COUNTER
  always_ff @(posedge clk) begin
    if (reset) begin
      burst_open <= 1'b0;
      burst_bank <= 1'b0;
      beat_count <= 9'd0;
      burst_long_q <= 1'b0;
    end else begin
      burst_long_q <= accept & beyond;
      if (accept) begin
        burst_open <= ~tlast;
        burst_bank <= beat_bank;
        if (!beyond) begin
          beat_count <= beat_index + 9'd1;
        end
      end
    end
  end

  assign burst_long = burst_long_q;

  // FIFO NEXT STATE
  // Entry 0 is the head and drives the SRAM inputs directly, so entries shift
  // toward it on every pop instead of using a read pointer. The first free slot
  // takes the port's fields in every cycle, whether or not a beat is accepted,
  // so that tvalid does not drive the enables of the whole word. Only the
  // valid bits depend on the handshake.
  logic [DEPTH-1:0]                 upper_valid;
  logic [DEPTH-1:0][DATA_BITS-1:0]  upper_data;
  logic [DEPTH-1:0][7:0]            upper_address;
  logic [DEPTH-1:0]                 upper_bank;
  logic [DEPTH-1:0]                 upper_last;
  logic [DEPTH-1:0]                 upper_write;
  logic [DEPTH-1:0]                 shift_valid;
  logic [DEPTH-1:0]                 free_slot;
  logic [DEPTH-1:0]                 target;
  logic [DEPTH-1:0]                 next_valid;

  assign upper_valid = {1'b0, entry_valid[DEPTH-1:1]};
  assign upper_data = {entry_data[DEPTH-1], entry_data[DEPTH-1:1]};
  assign upper_address = {entry_address[DEPTH-1], entry_address[DEPTH-1:1]};
  assign upper_bank = {entry_bank[DEPTH-1], entry_bank[DEPTH-1:1]};
  assign upper_last = {entry_last[DEPTH-1], entry_last[DEPTH-1:1]};
  assign upper_write = {entry_write[DEPTH-1], entry_write[DEPTH-1:1]};
  assign shift_valid = pop ? upper_valid : entry_valid;
  assign free_slot = ~entry_valid & {entry_valid[DEPTH-2:0], 1'b1};
  assign target = pop ? {entry_valid[DEPTH-1], free_slot[DEPTH-1:1]} : free_slot;
  assign next_valid = shift_valid | (target & {DEPTH{push}});

  // FIFO REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (target[i]) begin
        entry_data[i] <= tdata;
        entry_address[i] <= beat_address;
        entry_bank[i] <= beat_bank;
        entry_last[i] <= tlast;
        entry_write[i] <= ~beyond;
      end else if (pop) begin
        entry_data[i] <= upper_data[i];
        entry_address[i] <= upper_address[i];
        entry_bank[i] <= upper_bank[i];
        entry_last[i] <= upper_last[i];
        entry_write[i] <= upper_write[i];
      end
    end
  end

  // BANK STATE
  // The pop and write enables are registered one edge ahead, so the SRAM pins
  // see plain register outputs. The next head is either the entry after the
  // shift or, with the FIFO empty after the shift, the beat on the port.
  logic [1:0]  head_done;
  logic [1:0]  next_loaded;
  logic        shift_bank;
  logic        shift_write;
  logic        shift_go;
  logic        beat_go;
  logic        next_pop;
  logic [1:0]  next_write_enable;

  assign shift_bank = pop ? entry_bank[1] : entry_bank[0];
  assign shift_write = pop ? entry_write[1] : entry_write[0];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      head_done[b] = pop & entry_last[0] & (entry_bank[0] == b[0]);
      next_loaded[b] = (loaded[b] & ~release_bank[b]) | head_done[b];
    end
    shift_go = ~next_loaded[shift_bank];
    beat_go = ~next_loaded[beat_bank];
    if (shift_valid[0]) begin
      next_pop = shift_go;
      next_write_enable[0] = shift_go & shift_write & ~shift_bank;
      next_write_enable[1] = shift_go & shift_write & shift_bank;
    end else begin
      next_pop = push & beat_go;
      next_write_enable[0] = push & beat_go & ~beyond & ~beat_bank;
      next_write_enable[1] = push & beat_go & ~beyond & beat_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      loaded <= 2'b00;
      pop <= 1'b0;
      write_enable <= 2'b00;
      tready_q <= 1'b1;
      last_address <= '0;
    end else begin
      loaded <= next_loaded;
      pop <= next_pop;
      write_enable <= next_write_enable;
      tready_q <= ~next_valid[DEPTH-1];
      for (int b = 0; b < 2; b++) begin
        if (head_done[b]) begin
          last_address[b] <= entry_address[0];
        end
      end
    end
  end

  assign loading_done = head_done;
  assign tready = tready_q;
  assign write_address = entry_address[0];
  assign write_data = entry_data[0];

  // ASSERTIONS
`ifndef SYNTHESIS
  // From a random power-up state the checks wait for the first reset. A
  // synchronizer can power up with a one-cycle reset pulse, and disable iff reads
  // the values after that edge while the checks sample those before it, so the
  // flag rises one edge after reset is first sampled high.
  logic reset_sampled = 1'b0;
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset === 1'b1)
      reset_sampled <= 1'b1;
    reset_seen <= reset_sampled;
  end

  for (genvar b = 0; b < 2; b++) begin : g_check
    assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) write_enable[b] |-> !loaded[b])
      else $error("bank %0d written while loaded", b);
    assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) release_bank[b] |-> loaded[b])
      else $error("bank %0d released while empty", b);
  end

  assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) pop |-> entry_valid[0])
    else $error("pop from an empty FIFO");
  assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) |write_enable |-> pop && entry_write[0])
    else $error("SRAM write without a head entry");
`endif

endmodule
