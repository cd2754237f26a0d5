// Top level of the MAC engine: buffers, sequencer, feeder, eight tiles and registers.
module mac_engine
  import mac_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // ACTIVATION LOAD
  input  logic [127:0] act_tdata,
  input  logic         act_tvalid,
  output logic         act_tready,
  input  logic         act_tlast,
  input  logic         act_tdest,

  // WEIGHT LOAD
  input  logic [127:0] wgt_tdata,
  input  logic         wgt_tvalid,
  output logic         wgt_tready,
  input  logic         wgt_tlast,
  input  logic         wgt_tdest,

  // COMMAND
  input  logic [63:0]  cmd_data,
  input  logic         cmd_valid,
  output logic         cmd_ready,

  // RESULT
  output logic [255:0] res_tdata,
  output logic         res_tvalid,
  output logic         res_tlast,
  output logic [1:0]   res_tuser,

  // APB
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // TEST
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  // RESET SYNCHRONIZERS
  logic  reset;
  logic  preset;
  logic  tile_reset;

  mac_sync u_reset_sync (
    .clk      (clk),
    .data_in  (~rst_n),
    .data_out (reset)
  );

  mac_sync u_preset_sync (
    .clk      (pclk),
    .data_in  (~presetn),
    .data_out (preset)
  );

  always_ff @(posedge clk) begin
    tile_reset <= reset;
  end

  // LOAD PORTS
  logic [1:0]           act_write_enable;
  logic [7:0]           act_write_address;
  logic [127:0]         act_write_data;
  logic [1:0]           act_loaded;
  logic [1:0]           act_loading_done;
  logic [1:0][7:0]      act_last_address;
  logic [1:0]           act_release;
  logic                 act_burst_long;
  logic                 act_ready_q;

  logic [1:0]           wgt_write_enable;
  logic [7:0]           wgt_write_address;
  logic [WGT_BITS-1:0]  wgt_write_data;
  logic [1:0]           wgt_loaded;
  logic [1:0]           wgt_loading_done;
  logic [1:0][7:0]      wgt_last_address;
  logic [1:0]           wgt_release;
  logic                 wgt_burst_long;
  logic                 wgt_ready_q;

  mac_load #(.DATA_BITS(128)) u_act_load (
    .clk           (clk),
    .reset         (reset),
    .tdata         (act_tdata),
    .tvalid        (act_tvalid),
    .tready        (act_ready_q),
    .tlast         (act_tlast),
    .tdest         (act_tdest),
    .write_enable  (act_write_enable),
    .write_address (act_write_address),
    .write_data    (act_write_data),
    .release_bank  (act_release),
    .loaded        (act_loaded),
    .loading_done  (act_loading_done),
    .last_address  (act_last_address),
    .burst_long    (act_burst_long)
  );

  mac_load #(.DATA_BITS(WGT_BITS)) u_wgt_load (
    .clk           (clk),
    .reset         (reset),
    .tdata         (wgt_tdata[WGT_BITS-1:0]),
    .tvalid        (wgt_tvalid),
    .tready        (wgt_ready_q),
    .tlast         (wgt_tlast),
    .tdest         (wgt_tdest),
    .write_enable  (wgt_write_enable),
    .write_address (wgt_write_address),
    .write_data    (wgt_write_data),
    .release_bank  (wgt_release),
    .loaded        (wgt_loaded),
    .loading_done  (wgt_loading_done),
    .last_address  (wgt_last_address),
    .burst_long    (wgt_burst_long)
  );

  assign act_tready = act_ready_q & ~reset;
  assign wgt_tready = wgt_ready_q & ~reset;

  // COMMAND QUEUE AND SEQUENCER
  logic        cmd_ready_q;
  logic [7:0]  read_address;
  logic [1:0]  act_read;
  logic [1:0]  wgt_read;
  logic        step_valid;
  logic        step_first;
  logic        step_last;
  logic        step_clear;
  logic        step_mode;
  logic        step_act_bank;
  logic        step_wgt_bank;
  logic        step_act_zero;
  logic        step_wgt_zero;
  logic        busy;
  logic [1:0]  queue_valid;
  logic        wait_act;
  logic        wait_wgt;
  logic        head_act_bank;
  logic        head_wgt_bank;
  logic        pass_long;

  mac_cmd u_cmd (
    .clk              (clk),
    .reset            (reset),
    .cmd_data         (cmd_data),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready_q),
    .act_loaded       (act_loaded),
    .act_loading_done (act_loading_done),
    .act_last_address (act_last_address),
    .wgt_loaded       (wgt_loaded),
    .wgt_loading_done (wgt_loading_done),
    .wgt_last_address (wgt_last_address),
    .act_release      (act_release),
    .wgt_release      (wgt_release),
    .read_address     (read_address),
    .act_read         (act_read),
    .wgt_read         (wgt_read),
    .step_valid       (step_valid),
    .step_first       (step_first),
    .step_last        (step_last),
    .step_clear       (step_clear),
    .step_mode        (step_mode),
    .step_act_bank    (step_act_bank),
    .step_wgt_bank    (step_wgt_bank),
    .step_act_zero    (step_act_zero),
    .step_wgt_zero    (step_wgt_zero),
    .busy             (busy),
    .queue_valid      (queue_valid),
    .wait_act         (wait_act),
    .wait_wgt         (wait_wgt),
    .status_act_bank  (head_act_bank),
    .status_wgt_bank  (head_wgt_bank),
    .pass_long        (pass_long)
  );

  assign cmd_ready = cmd_ready_q & ~reset;

  // ACTIVATION SRAMS
  // Each bank takes its address from the read address while a pass reads it
  // and from the load FIFO head otherwise.
  logic [1:0][127:0]  act_read_data;

  for (genvar bank = 0; bank < 2; bank++) begin : g_act_bank
    mac_sram_256x128 u_sram (
      .clk          (clk),
      .test_mode    (scan_mode),
      .chip_enable  (act_read[bank] | act_write_enable[bank]),
      .write_enable (act_write_enable[bank]),
      .address      (act_read[bank] ? read_address : act_write_address),
      .write_data   (act_write_data),
      .read_data    (act_read_data[bank])
    );
  end

  // WEIGHT SRAMS
  // SRAM i of a bank holds lanes 2i and 2i+1. With an odd lane count the upper
  // half of the last SRAM is written with zeros and never read.
  localparam int WGT_PADDED = 32 * WGT_SRAMS;

  logic [WGT_PADDED-1:0]             wgt_write_padded;
  logic [1:0][WGT_PADDED-1:0]        wgt_read_padded;
  logic [1:0][WGT_BITS-1:0]          wgt_read_data;

  always_comb begin
    wgt_write_padded = '0;
    wgt_write_padded[WGT_BITS-1:0] = wgt_write_data;
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_wgt_bank
    for (genvar i = 0; i < WGT_SRAMS; i++) begin : g_sram
      mac_sram_256x32 u_sram (
        .clk          (clk),
        .test_mode    (scan_mode),
        .chip_enable  (wgt_read[bank] | wgt_write_enable[bank]),
        .write_enable (wgt_write_enable[bank]),
        .address      (wgt_read[bank] ? read_address : wgt_write_address),
        .write_data   (wgt_write_padded[32*i +: 32]),
        .read_data    (wgt_read_padded[bank][32*i +: 32])
      );
    end
    assign wgt_read_data[bank] = wgt_read_padded[bank][WGT_BITS-1:0];
  end

  // FEEDER
  logic                 feed_valid;
  logic                 feed_first;
  logic                 feed_last;
  logic                 feed_clear;
  logic                 feed_mode;
  logic [127:0]         feed_act;
  logic [WGT_BITS-1:0]  feed_wgt;

  mac_feeder u_feeder (
    .clk           (clk),
    .reset         (reset),
    .step_valid    (step_valid),
    .step_first    (step_first),
    .step_last     (step_last),
    .step_clear    (step_clear),
    .step_mode     (step_mode),
    .step_act_bank (step_act_bank),
    .step_wgt_bank (step_wgt_bank),
    .step_act_zero (step_act_zero),
    .step_wgt_zero (step_wgt_zero),
    .act_read_data (act_read_data),
    .wgt_read_data (wgt_read_data),
    .feed_valid    (feed_valid),
    .feed_first    (feed_first),
    .feed_last     (feed_last),
    .feed_clear    (feed_clear),
    .feed_mode     (feed_mode),
    .feed_act      (feed_act),
    .feed_wgt      (feed_wgt)
  );

  // TILES
  logic [TILES-1:0]        tile_valid;
  logic [TILES-1:0]        tile_first;
  logic [TILES-1:0]        tile_last;
  logic [TILES-1:0]        tile_mode;
  logic [TILES-1:0][31:0]  tile_data;
  logic [TILES-1:0]        tile_nan;
  logic [TILES-1:0]        tile_acc_saturated;
  logic [TILES-1:0]        tile_result_saturated;

  mac_tile u_tile_0 (
    .clk              (clk),
    .reset            (tile_reset),
    .scan_en          (scan_en),
    .scan_in          (scan_in[1:0]),
    .scan_out         (scan_out[1:0]),
    .step_valid       (feed_valid),
    .step_first       (feed_first),
    .step_last        (feed_last),
    .step_clear       (feed_clear),
    .step_mode        (feed_mode),
    .act_data         (feed_act[15:0]),
    .wgt_data         (feed_wgt),
    .result_valid     (tile_valid[0]),
    .result_first     (tile_first[0]),
    .result_last      (tile_last[0]),
    .result_mode      (tile_mode[0]),
    .result_data      (tile_data[0]),
    .nan_input        (tile_nan[0]),
    .acc_saturated    (tile_acc_saturated[0]),
    .result_saturated (tile_result_saturated[0])
  );

  mac_tile u_tile_1 (
    .clk              (clk),
    .reset            (tile_reset),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3:2]),
    .scan_out         (scan_out[3:2]),
    .step_valid       (feed_valid),
    .step_first       (feed_first),
    .step_last        (feed_last),
    .step_clear       (feed_clear),
    .step_mode        (feed_mode),
    .act_data         (feed_act[31:16]),
    .wgt_data         (feed_wgt),
    .result_valid     (tile_valid[1]),
    .result_first     (tile_first[1]),
    .result_last      (tile_last[1]),
    .result_mode      (tile_mode[1]),
    .result_data      (tile_data[1]),
    .nan_input        (tile_nan[1]),
    .acc_saturated    (tile_acc_saturated[1]),
    .result_saturated (tile_result_saturated[1])
  );

  mac_tile u_tile_2 (
    .clk              (clk),
    .reset            (tile_reset),
    .scan_en          (scan_en),
    .scan_in          (scan_in[5:4]),
    .scan_out         (scan_out[5:4]),
    .step_valid       (feed_valid),
    .step_first       (feed_first),
    .step_last        (feed_last),
    .step_clear       (feed_clear),
    .step_mode        (feed_mode),
    .act_data         (feed_act[47:32]),
    .wgt_data         (feed_wgt),
    .result_valid     (tile_valid[2]),
    .result_first     (tile_first[2]),
    .result_last      (tile_last[2]),
    .result_mode      (tile_mode[2]),
    .result_data      (tile_data[2]),
    .nan_input        (tile_nan[2]),
    .acc_saturated    (tile_acc_saturated[2]),
    .result_saturated (tile_result_saturated[2])
  );

  mac_tile u_tile_3 (
    .clk              (clk),
    .reset            (tile_reset),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:6]),
    .scan_out         (scan_out[7:6]),
    .step_valid       (feed_valid),
    .step_first       (feed_first),
    .step_last        (feed_last),
    .step_clear       (feed_clear),
    .step_mode        (feed_mode),
    .act_data         (feed_act[63:48]),
    .wgt_data         (feed_wgt),
    .result_valid     (tile_valid[3]),
    .result_first     (tile_first[3]),
    .result_last      (tile_last[3]),
    .result_mode      (tile_mode[3]),
    .result_data      (tile_data[3]),
    .nan_input        (tile_nan[3]),
    .acc_saturated    (tile_acc_saturated[3]),
    .result_saturated (tile_result_saturated[3])
  );

  mac_tile u_tile_4 (
    .clk              (clk),
    .reset            (tile_reset),
    .scan_en          (scan_en),
    .scan_in          (scan_in[9:8]),
    .scan_out         (scan_out[9:8]),
    .step_valid       (feed_valid),
    .step_first       (feed_first),
    .step_last        (feed_last),
    .step_clear       (feed_clear),
    .step_mode        (feed_mode),
    .act_data         (feed_act[79:64]),
    .wgt_data         (feed_wgt),
    .result_valid     (tile_valid[4]),
    .result_first     (tile_first[4]),
    .result_last      (tile_last[4]),
    .result_mode      (tile_mode[4]),
    .result_data      (tile_data[4]),
    .nan_input        (tile_nan[4]),
    .acc_saturated    (tile_acc_saturated[4]),
    .result_saturated (tile_result_saturated[4])
  );

  mac_tile u_tile_5 (
    .clk              (clk),
    .reset            (tile_reset),
    .scan_en          (scan_en),
    .scan_in          (scan_in[11:10]),
    .scan_out         (scan_out[11:10]),
    .step_valid       (feed_valid),
    .step_first       (feed_first),
    .step_last        (feed_last),
    .step_clear       (feed_clear),
    .step_mode        (feed_mode),
    .act_data         (feed_act[95:80]),
    .wgt_data         (feed_wgt),
    .result_valid     (tile_valid[5]),
    .result_first     (tile_first[5]),
    .result_last      (tile_last[5]),
    .result_mode      (tile_mode[5]),
    .result_data      (tile_data[5]),
    .nan_input        (tile_nan[5]),
    .acc_saturated    (tile_acc_saturated[5]),
    .result_saturated (tile_result_saturated[5])
  );

  mac_tile u_tile_6 (
    .clk              (clk),
    .reset            (tile_reset),
    .scan_en          (scan_en),
    .scan_in          (scan_in[13:12]),
    .scan_out         (scan_out[13:12]),
    .step_valid       (feed_valid),
    .step_first       (feed_first),
    .step_last        (feed_last),
    .step_clear       (feed_clear),
    .step_mode        (feed_mode),
    .act_data         (feed_act[111:96]),
    .wgt_data         (feed_wgt),
    .result_valid     (tile_valid[6]),
    .result_first     (tile_first[6]),
    .result_last      (tile_last[6]),
    .result_mode      (tile_mode[6]),
    .result_data      (tile_data[6]),
    .nan_input        (tile_nan[6]),
    .acc_saturated    (tile_acc_saturated[6]),
    .result_saturated (tile_result_saturated[6])
  );

  mac_tile u_tile_7 (
    .clk              (clk),
    .reset            (tile_reset),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:14]),
    .scan_out         (scan_out[15:14]),
    .step_valid       (feed_valid),
    .step_first       (feed_first),
    .step_last        (feed_last),
    .step_clear       (feed_clear),
    .step_mode        (feed_mode),
    .act_data         (feed_act[127:112]),
    .wgt_data         (feed_wgt),
    .result_valid     (tile_valid[7]),
    .result_first     (tile_first[7]),
    .result_last      (tile_last[7]),
    .result_mode      (tile_mode[7]),
    .result_data      (tile_data[7]),
    .nan_input        (tile_nan[7]),
    .acc_saturated    (tile_acc_saturated[7]),
    .result_saturated (tile_result_saturated[7])
  );

  assign scan_out[16] = 1'b0;

  // RESULT PORT
  logic  tile_settling;

  mac_result u_result (
    .clk           (clk),
    .reset         (reset),
    .result_valid  (tile_valid[0]),
    .result_first  (tile_first[0]),
    .result_last   (tile_last[0]),
    .result_mode   (tile_mode[0]),
    .result_data   (tile_data),
    .tile_settling (tile_settling),
    .res_tdata     (res_tdata),
    .res_tvalid    (res_tvalid),
    .res_tlast     (res_tlast),
    .res_tuser     (res_tuser)
  );

  // REGISTER FILE
  logic [11:1]  status;
  logic [6:0]   flag_set;

  assign status[1] = busy;
  assign status[3:2] = queue_valid;
  assign status[5:4] = act_loaded;
  assign status[7:6] = wgt_loaded;
  assign status[8] = wait_act;
  assign status[9] = wait_wgt;
  assign status[10] = head_act_bank;
  assign status[11] = head_wgt_bank;

  // Tile events are dropped with the tile outputs, so no event of a pass cut
  // by a reset sets a flag after it.
  assign flag_set[0] = |tile_nan & ~tile_settling;
  assign flag_set[1] = |tile_acc_saturated & ~tile_settling;
  assign flag_set[2] = |tile_result_saturated & ~tile_settling;
  assign flag_set[3] = act_burst_long;
  assign flag_set[4] = wgt_burst_long;
  assign flag_set[5] = pass_long;

  // A pass has driven all its results: the beat that carries res_tlast.
  // res_tvalid is low in reset, so a pass cut by rst_n sets nothing.
  assign flag_set[6] = res_tvalid & res_tlast;

  mac_regs u_regs (
    .clk      (clk),
    .reset    (reset),
    .status   (status),
    .flag_set (flag_set),
    .pclk     (pclk),
    .preset   (preset),
    .paddr    (apb_paddr),
    .psel     (apb_psel),
    .penable  (apb_penable),
    .pwrite   (apb_pwrite),
    .pwdata   (apb_pwdata),
    .pstrb    (apb_pstrb),
    .prdata   (apb_prdata),
    .pready   (apb_pready),
    .pslverr  (apb_pslverr)
  );

  // UNUSED SIGNALS
  // Bits 127:16L of the weight beats, the pclk scan chain input, which the flow
  // stitches, and the result tags of tiles 1 to 7, which equal those of tile 0.
  logic unused_inputs;
  logic unused_tile_tags;

  assign unused_inputs = ^{wgt_tdata[127:WGT_BITS], scan_in[16]};
  assign unused_tile_tags = ^{tile_valid[TILES-1:1], tile_first[TILES-1:1], tile_last[TILES-1:1], tile_mode[TILES-1:1]};

  // ASSERTIONS
`ifndef SYNTHESIS
  // From a random power-up state the synchronizer can give a one-cycle reset
  // pulse, so the checks are armed two edges after reset is first seen.
  logic tiles_reset_seen_sampled = 1'b0;
  logic tiles_reset_seen_early = 1'b0;
  logic tiles_reset_seen = 1'b0;

  always @(posedge clk) begin
    if (tile_reset === 1'b1)
      tiles_reset_seen_sampled <= 1'b1;
    tiles_reset_seen_early <= tiles_reset_seen_sampled;
    tiles_reset_seen <= tiles_reset_seen_early;
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_check
    assert property (@(posedge clk) disable iff (!tiles_reset_seen || reset !== 1'b0) !(act_read[bank] && act_write_enable[bank]))
      else $error("activation bank %0d read and written in one cycle", bank);
    assert property (@(posedge clk) disable iff (!tiles_reset_seen || reset !== 1'b0) !(wgt_read[bank] && wgt_write_enable[bank]))
      else $error("weight bank %0d read and written in one cycle", bank);
  end

  // Every tile sees the same broadcast, so their outputs move in lockstep once
  // the tiles have been reset. Their tags carry meaning only with a valid beat.

  assert property (@(posedge clk) disable iff (!tiles_reset_seen || tile_reset !== 1'b0) tile_valid == {TILES{tile_valid[0]}})
    else $error("tile outputs out of step");
  assert property (@(posedge clk) disable iff (!tiles_reset_seen || tile_reset !== 1'b0)
      tile_valid[0] |-> tile_first == {TILES{tile_first[0]}} && tile_last == {TILES{tile_last[0]}} && tile_mode == {TILES{tile_mode[0]}})
    else $error("tile tags out of step");
`endif

endmodule
