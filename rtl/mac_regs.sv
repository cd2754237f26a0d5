// APB register file with the status and flag crossings from the compute clock.
module mac_regs
  import mac_pkg::*;
(
  // COMPUTE CLOCK DOMAIN
  input  logic         clk,
  input  logic         reset,
  input  logic [11:1]  status,             // STATUS bits 11:1, queue count as valid bits
  input  logic [6:0]   flag_set,           // FLAGS events

  // APB CLOCK DOMAIN
  input  logic         pclk,
  input  logic         preset,
  input  logic [11:0]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  input  logic [3:0]   pstrb,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr
);

  localparam logic [31:0] ID_VALUE = {16'h4d43, 8'(LANES), 8'h03};

  // CLK SIDE STATUS
  // Bits 3:2 carry the queue's count as its valid bits (00, 01, 11) and change
  // by one bit per cycle. A reset empties a full queue in one cycle, so the
  // code then steps through 10, which reads as two, to 00. Another jump of
  // two bits cannot occur, and is taken one step at a time as well.
  logic [11:0]  status_q;
  logic [1:0]   queue_code;

  always_comb begin
    queue_code = status[3:2];
    if (status_q[3:2] == 2'b11 && status[3:2] == 2'b00) begin
      queue_code = 2'b10;
    end else if (status_q[3:2] == 2'b10 && status[3:2] == 2'b01) begin
      queue_code = 2'b00;
    end else if (status_q[3:2] == 2'b00 && status[3:2] == 2'b11) begin
      queue_code = 2'b01;
    end
  end

  always_ff @(posedge clk) begin
    status_q <= {status[11:4], queue_code, status[1], reset};
  end

  // CLK SIDE FLAGS AND CLEAR
  // The request edge detector and acknowledge are left out of the rst_n reset,
  // so a FLAGS write still completes while the compute domain is in reset.
  logic         clear_request;
  logic [6:0]   clear_mask;
  logic         request_sync;
  logic         clear_ack;
  logic         clear_now;
  logic [6:0]   flags;

  mac_sync u_request_sync (
    .clk      (clk),
    .data_in  (clear_request),
    .data_out (request_sync)
  );

  always_ff @(posedge clk) begin
    clear_ack <= request_sync;
  end

  assign clear_now = request_sync & ~clear_ack;

  // A flag set in the cycle of its clear stays set.
  always_ff @(posedge clk) begin
    if (reset) begin
      flags <= 7'd0;
    end else if (clear_now) begin
      flags <= (flags & ~clear_mask) | flag_set;
    end else begin
      flags <= flags | flag_set;
    end
  end

  // PCLK SYNCHRONIZERS
  logic [11:0]  status_sync;
  logic [6:0]   flags_sync;
  logic         ack_sync;

  mac_sync #(.WIDTH(12)) u_status_sync (
    .clk      (pclk),
    .data_in  (status_q),
    .data_out (status_sync)
  );

  mac_sync #(.WIDTH(7)) u_flags_sync (
    .clk      (pclk),
    .data_in  (flags),
    .data_out (flags_sync)
  );

  mac_sync u_ack_sync (
    .clk      (pclk),
    .data_in  (clear_ack),
    .data_out (ack_sync)
  );

  // QUEUE COUNT DECODE
  // One bit of the queue's code changes per step, so a read taken while the
  // count changes returns the old or the new count. The code becomes the
  // binary count after the second stage, and 10 reads as two.
  logic [11:0]  status_read;

  assign status_read = {status_sync[11:4], status_sync[3], status_sync[2] & ~status_sync[3], status_sync[1:0]};

  // APB DECODE
  localparam logic [9:0] ADDR_ID = 10'd0;
  localparam logic [9:0] ADDR_STATUS = 10'd1;
  localparam logic [9:0] ADDR_FLAGS = 10'd2;

  logic         setup;
  logic         flags_write;
  logic [31:0]  read_value;
  logic         access_error;

  // An access phase still held when presetn ends is taken as a new access, so
  // the first cycle after the reset acts as its setup phase.
  logic         preset_delayed;

  always_ff @(posedge pclk) begin
    preset_delayed <= preset;
  end

  assign setup = psel & (~penable | preset_delayed);
  assign flags_write = pwrite & (paddr[11:2] == ADDR_FLAGS);

  always_comb begin
    read_value = 32'd0;
    access_error = 1'b0;
    case (paddr[11:2])
      ADDR_ID: begin
        read_value = ID_VALUE;
        access_error = pwrite;
      end
      ADDR_STATUS: begin
        read_value = {20'd0, status_read};
        access_error = pwrite;
      end
      ADDR_FLAGS: begin
        read_value = {25'd0, flags_sync};
      end
      default: begin
        access_error = 1'b1;
      end
    endcase
    if (pwrite | access_error) begin
      read_value = 32'd0;
    end
  end

  // Read data and error are registered in the setup phase, so the access phase
  // drives them from flops.
  always_ff @(posedge pclk) begin
    if (preset) begin
      prdata <= 32'd0;
      pslverr <= 1'b0;
    end else if (setup) begin
      prdata <= read_value;
      pslverr <= access_error;
    end
  end

  // FLAG CLEAR HANDSHAKE
  // A FLAGS write holds PREADY low through the whole four-phase handshake. A
  // presetn in the middle of a handshake can leave the acknowledge high, so a
  // new request waits for it to drop first.
  typedef enum logic [1:0] {
    CLEAR_IDLE,
    CLEAR_WAIT,
    CLEAR_REQUEST,
    CLEAR_RETURN
  } clear_state_t;

  clear_state_t  clear_state;
  logic          pready_q;

  always_ff @(posedge pclk) begin
    if (preset) begin
      clear_state <= CLEAR_IDLE;
      clear_request <= 1'b0;
      pready_q <= 1'b1;
    end else begin
      case (clear_state)
        CLEAR_IDLE: begin
          if (setup & flags_write & ack_sync) begin
            clear_state <= CLEAR_WAIT;
            pready_q <= 1'b0;
          end else if (setup & flags_write) begin
            clear_state <= CLEAR_REQUEST;
            clear_request <= 1'b1;
            pready_q <= 1'b0;
          end
        end
        CLEAR_WAIT: begin
          if (!ack_sync) begin
            clear_state <= CLEAR_REQUEST;
            clear_request <= 1'b1;
          end
        end
        CLEAR_REQUEST: begin
          if (ack_sync) begin
            clear_state <= CLEAR_RETURN;
            clear_request <= 1'b0;
          end
        end
        CLEAR_RETURN: begin
          if (!ack_sync) begin
            clear_state <= CLEAR_IDLE;
            pready_q <= 1'b1;
          end
        end
        default: begin
          clear_state <= CLEAR_IDLE;
        end
      endcase
    end
  end

  // The mask changes only in the idle state, so it is stable while the request is high.
  always_ff @(posedge pclk) begin
    if (clear_state == CLEAR_IDLE && setup && flags_write) begin
      clear_mask <= pwdata[6:0] & {7{pstrb[0]}};
    end
  end

  assign pready = pready_q & ~preset & ~preset_delayed;

  // UNUSED APB BITS
  logic unused_apb;

  assign unused_apb = ^{paddr[1:0], pwdata[31:7], pstrb[3:1]};

  // ASSERTIONS
`ifndef SYNTHESIS
  // From a random power-up state the checks wait for the first reset. A
  // synchronizer can power up with a one-cycle reset pulse, and disable iff reads
  // the values after that edge while the checks sample those before it, so the
  // flag rises one edge after preset is first sampled high.
  logic preset_sampled = 1'b0;
  logic preset_seen = 1'b0;

  always @(posedge pclk) begin
    if (preset === 1'b1)
      preset_sampled <= 1'b1;
    preset_seen <= preset_sampled;
  end

  // A random power-up state can hold a code that no queue count gives, so this
  // check also waits for the first reset of the clk domain.
  logic reset_sampled = 1'b0;
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset === 1'b1)
      reset_sampled <= 1'b1;
    reset_seen <= reset_sampled;
  end

  // The queue's code crosses into pclk with one bit changing per clk cycle.
  assert property (@(posedge clk) disable iff (!reset_seen) !$isunknown($past(status_q[3:2]))
                   |-> $countones(status_q[3:2] ^ $past(status_q[3:2])) <= 1)
    else $error("queue code changed by two bits in one clk cycle");
  assert property (@(posedge pclk) disable iff (!preset_seen || preset !== 1'b0) clear_request && $past(clear_request) |-> $stable(clear_mask))
    else $error("clear mask changed while the request is high");
  assert property (@(posedge pclk) disable iff (!preset_seen || preset !== 1'b0) psel && penable && pready && !pwrite |-> !(prdata != 32'd0 && pslverr))
    else $error("error response with read data");
`endif

endmodule
