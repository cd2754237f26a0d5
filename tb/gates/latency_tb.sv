// Gate-level bench that counts the cycles from each buffer read to the accumulator update in every tile.
`timescale 1ns / 1ps

module latency_tb;
  import latency_sizes::*;

  localparam real PERIOD_NS = 0.9375;
  localparam real PCLK_NS = 5.0;
  localparam int LENGTH = 12;        // steps of each pass
  localparam int MARK = 7;           // second word with nonzero activations
  localparam int WINDOW = LENGTH + 40;

  // CLOCKS
  logic clk = 0;
  logic pclk = 0;

  initial forever #(PERIOD_NS / 2.0) clk = ~clk;
  initial forever #(PCLK_NS / 2.0) pclk = ~pclk;

  // DUT
  logic         rst_n = 0;
  logic         presetn = 0;
  logic [127:0] act_tdata = '0;
  logic         act_tvalid = 0;
  logic         act_tlast = 0;
  logic         act_tdest = 0;
  wire          act_tready;
  logic [127:0] wgt_tdata = '0;
  logic         wgt_tvalid = 0;
  logic         wgt_tlast = 0;
  logic         wgt_tdest = 0;
  wire          wgt_tready;
  logic [63:0]  cmd_data = '0;
  logic         cmd_valid = 0;
  wire          cmd_ready;
  wire [255:0]  res_tdata;
  wire          res_tvalid;
  wire          res_tlast;
  wire [1:0]    res_tuser;
  wire [31:0]   apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire [16:0]   scan_out;

  mac_engine dut (
    .clk, .rst_n, .pclk, .presetn,
    .act_tdata, .act_tvalid, .act_tready, .act_tlast, .act_tdest,
    .wgt_tdata, .wgt_tvalid, .wgt_tready, .wgt_tlast, .wgt_tdest,
    .cmd_data, .cmd_valid, .cmd_ready,
    .res_tdata, .res_tvalid, .res_tlast, .res_tuser,
    .apb_paddr(12'd0), .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0),
    .apb_pwdata(32'd0), .apb_pstrb(4'd0), .apb_prdata, .apb_pready, .apb_pslverr,
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(17'd0), .scan_out
  );

  // PROBES
  logic [1:0][7:0]                                act_address;
  logic [1:0]                                     act_read;
  logic [1:0][WGT_SRAMS-1:0][7:0]                 wgt_address;
  logic [1:0][WGT_SRAMS-1:0]                      wgt_read;
  logic [TILES-1:0][LANES-1:0][ACC_BITS-1:0]      acc;

  latency_probes probes (.act_address, .act_read, .wgt_address, .wgt_read, .acc);

  // EDGE COUNT
  longint edge_count = 0;

  always @(posedge clk) edge_count <= edge_count + 1;

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Inputs change a quarter period after an edge, never on it.
  task automatic settle();
    #(PERIOD_NS / 4.0);
  endtask

  // HANDSHAKES
  localparam int ACT = 0;
  localparam int WGT = 1;
  localparam int CMD = 2;

  function automatic logic ready(input int port);
    case (port)
      ACT: return act_tready;
      WGT: return wgt_tready;
      default: return cmd_ready;
    endcase
  endfunction

  // Ready is read between edges, so the transfer completes at the edge that follows.
  task automatic accept_at_next_edge(input int port);
    while (ready(port) !== 1'b1) begin
      @(posedge clk);
      settle();
    end
    @(posedge clk);
    settle();
  endtask

  task automatic error(input string text);
    $display("ERROR %s", text);
  endtask

  // MEASUREMENT
  // Sampled between edges, so a value seen here was written at the last edge.
  bit                           measuring = 0;
  int                           pass_bank;
  longint                       read_edge [256];
  int                           read_count;
  logic [ACC_BITS-1:0]          last_acc [TILES][LANES];
  longint                       changes [TILES][LANES][$];

  always @(negedge clk) begin
    if (measuring) begin
      if (act_read[pass_bank] === 1'b1) begin
        if (read_edge[act_address[pass_bank]] >= 0)
          error($sformatf("word %0d read twice in one pass", act_address[pass_bank]));
        read_edge[act_address[pass_bank]] = edge_count;
        read_count++;
        for (int sram = 0; sram < WGT_SRAMS; sram++)
          if (wgt_read[pass_bank][sram] !== 1'b1 || wgt_address[pass_bank][sram] !== act_address[pass_bank])
            error($sformatf("weight SRAM %0d of bank %0d is not read with word %0d at edge %0d",
                            sram, pass_bank, act_address[pass_bank], edge_count));
      end else if (act_read[pass_bank] !== 1'b0) begin
        error($sformatf("activation SRAM read enable %b at edge %0d", act_read[pass_bank], edge_count));
      end
      for (int tile = 0; tile < TILES; tile++)
        for (int lane = 0; lane < LANES; lane++)
          if (acc[tile][lane] !== last_acc[tile][lane]) begin
            changes[tile][lane].push_back(edge_count);
            last_acc[tile][lane] = acc[tile][lane];
          end
    end
  end

  // LOADS
  task automatic send_act(input bit bank, input logic [127:0] words[$]);
    foreach (words[index]) begin
      act_tvalid = 1;
      act_tdata = words[index];
      act_tlast = index == words.size() - 1;
      act_tdest = bank;
      accept_at_next_edge(ACT);
    end
    act_tvalid = 0;
  endtask

  task automatic send_wgt(input bit bank, input logic [127:0] words[$]);
    foreach (words[index]) begin
      wgt_tvalid = 1;
      wgt_tdata = words[index];
      wgt_tlast = index == words.size() - 1;
      wgt_tdest = bank;
      accept_at_next_edge(WGT);
    end
    wgt_tvalid = 0;
  endtask

  // Activations are zero but at words 0 and MARK, and every weight is nonzero, so each
  // accumulator changes exactly twice in a pass, once for each of those words.
  task automatic load_bank(input bit bank, input bit mode);
    logic [127:0] act_words[$];
    logic [127:0] wgt_words[$];
    for (int step = 0; step < LENGTH; step++) begin
      logic [127:0] act_word;
      logic [127:0] wgt_word;
      act_word = '0;
      wgt_word = '0;
      if (step == 0 || step == MARK)
        for (int tile = 0; tile < TILES; tile++)
          act_word[16*tile +: 16] = mode ? 16'h3C00 + 16'(64 * tile) : 16'(tile + 2 + step);
      for (int lane = 0; lane < LANES; lane++)
        wgt_word[16*lane +: 16] = mode ? 16'h3C00 + 16'(256 * lane) : 16'(3 * lane + 5);
      act_words.push_back(act_word);
      wgt_words.push_back(wgt_word);
    end
    send_act(bank, act_words);
    send_wgt(bank, wgt_words);
  endtask

  // PASSES
  task automatic run_pass(input bit mode, input bit bank);
    string name;
    longint accepted;
    name = mode ? "FP16" : "INT16";

    foreach (read_edge[word]) read_edge[word] = -1;
    read_count = 0;
    for (int tile = 0; tile < TILES; tile++)
      for (int lane = 0; lane < LANES; lane++) begin
        last_acc[tile][lane] = acc[tile][lane];
        changes[tile][lane].delete();
      end
    pass_bank = bank;
    measuring = 1;

    // LENGTH, MODE, CLEAR, ACT_BANK and WGT_BANK, no release
    cmd_data = '0;
    cmd_data[7:0] = 8'(LENGTH - 1);
    cmd_data[8] = mode;
    cmd_data[9] = 1'b1;
    cmd_data[10] = bank;
    cmd_data[11] = bank;
    cmd_valid = 1;
    accept_at_next_edge(CMD);
    accepted = edge_count;
    cmd_valid = 0;

    wait_cycles(WINDOW);
    measuring = 0;

    if (read_count != LENGTH)
      error($sformatf("%s pass read %0d words, expected %0d", name, read_count, LENGTH));
    $display("READS mode=%s accepted=%0d word0=%0d word%0d=%0d", name, accepted, read_edge[0], MARK,
             read_edge[MARK]);
    for (int tile = 0; tile < TILES; tile++)
      for (int lane = 0; lane < LANES; lane++) begin
        string edges;
        edges = "";
        for (int index = 0; index < changes[tile][lane].size(); index++)
          edges = {edges, index ? "," : "", $sformatf("%0d", changes[tile][lane][index])};
        $display("CHANGES mode=%s tile=%0d lane=%0d edges=%s", name, tile, lane, edges);
      end
  endtask

  // RUN
  initial begin
    fork
      begin
        #(20us);
        error("watchdog: bench still running after 20 us");
        $finish;
      end
    join_none

    wait_cycles(24);
    settle();
    presetn = 1;
    rst_n = 1;
    wait_cycles(8);

    for (int tile = 0; tile < TILES; tile++)
      for (int lane = 0; lane < LANES; lane++)
        if (acc[tile][lane] !== '0)
          error($sformatf("tile %0d lane %0d accumulator %h after reset", tile, lane, acc[tile][lane]));

    settle();
    load_bank(0, 0);
    load_bank(1, 1);
    wait_cycles(8);
    run_pass(0, 0);
    run_pass(1, 1);

    $display("LATENCY BENCH DONE");
    $finish;
  end

endmodule
