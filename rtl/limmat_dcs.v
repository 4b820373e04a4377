// Limmat-DCS send coalescer

module limmat_dcs #(
  parameter DEST_SLOTS = 256
) (
  input          clk,
  input          rst_n,
  input          init0_valid,
  output         init0_ready,
  input  [127:0] init0_data,
  input          init1_valid,
  output         init1_ready,
  input  [127:0] init1_data,
  input          init2_valid,
  output         init2_ready,
  input  [127:0] init2_data,
  input          init3_valid,
  output         init3_ready,
  input  [127:0] init3_data,
  output         egr_valid,
  input          egr_ready,
  output [255:0] egr_data,
  output         egr_header,
  output         egr_last,
  input  [575:0] dma_in,
  output [575:0] dma_out,
  input          hclk,
  input          hresetn,
  input          ahb_hsel,
  input          ahb_hwrite,
  input          ahb_hready,
  input  [11:0]  ahb_haddr,
  input  [1:0]   ahb_htrans,
  input  [2:0]   ahb_hsize,
  input  [31:0]  ahb_hwdata,
  output         ahb_hreadyout,
  output         ahb_hresp,
  output [31:0]  ahb_hrdata,
  input          tck,
  input          trst_n,
  input          tms,
  input          tdi,
  output         tdo,
  input          scan_en,
  input  [15:0]  scan_in,
  output [15:0]  scan_out
);

  // Resets and modes
  wire          rst_sync_n;
  wire          scan_mode;
  wire          mbist_mode_tck;
  wire          mbist_start_tck;
  wire          mbist_mode_clk;
  reg           datapath_rst_n;
  reg           running;
  reg           port_open;

  // Ingress
  wire [3:0]    ingress_ready;
  wire          accept_allow;
  wire          acc_valid;
  wire [127:0]  acc_data;
  wire [1:0]    acc_initiator;
  wire [15:0]   acc_sequence;

  // Enqueue and allocation
  wire          init_done;
  wire          init_active;
  wire [6:0]    init_address;
  wire          ev_dropped;
  wire          write_valid;
  wire [1:0]    tail_bank;
  wire [3:0]    taken;
  wire [9:0]    take_buffer;
  wire [31:0]   candidate_index;
  wire [3:0]    candidate_present;
  wire [3:0]    push;
  wire [7:0]    push_index;
  wire [27:0]   push_link;
  wire [7:0]    push_slot;
  wire          enqueue_idle;
  wire          skid_empty;
  wire          ingress_idle;
  wire [10:0]   free_count;
  wire          qm_empty;

  // Link queues
  wire [11:0]   queue_free;
  wire [3:0]    queue_empty;
  wire [3:0]    link_ce;
  wire [3:0]    link_we;
  wire [31:0]   link_addr;
  wire [127:0]  link_wdata;
  wire [127:0]  link_rdata;
  wire [3:0]    drain;
  wire [31:0]   drain_index;
  wire [31:0]   drain_slot;

  // Scheduler and dequeue
  wire          winner_valid;
  wire [7:0]    winner_slot;
  wire          slot_waiting;
  wire          take;
  wire          release_valid;
  wire          release_ready;
  wire [7:0]    release_slot;
  wire [3:0]    chase_read;
  wire [31:0]   chase_index;
  wire [3:0]    desc_read;
  wire [7:0]    desc_read_index;
  wire          free_valid;
  wire [9:0]    free_buffer;
  wire          dequeue_idle;

  // Descriptor banks
  wire [3:0]    desc_ce;
  wire [3:0]    desc_we;
  wire [31:0]   desc_addr;
  wire [127:0]  desc_wdata;
  wire [511:0]  desc_rdata;

  // Context tables
  wire [1:0]    enq_ren;
  wire [6:0]    enq_raddr;
  wire [127:0]  enq_rdata;
  wire [1:0]    enq_wen;
  wire [6:0]    enq_waddr;
  wire [127:0]  enq_wdata;
  wire [1:0]    deq_ren;
  wire [6:0]    deq_raddr;
  wire [127:0]  deq_rdata;
  wire [1:0]    deq_wen;
  wire [6:0]    deq_waddr;
  wire [127:0]  deq_wdata;

  // Framer
  wire          hold;
  wire          token_valid;
  wire          beat_valid;
  wire          beat_header;
  wire          beat_last;
  wire [3:0]    beat_bank;
  wire [7:0]    beat_slot;
  wire [1:0]    beat_initiator;
  wire [15:0]   beat_sequence;
  wire [15:0]   beat_connect;
  wire [15:0]   beat_count;
  wire          framer_valid;
  wire          ev_sent;
  wire          ev_batch;
  wire          framer_idle;

  // Registers and test
  wire          reg_req;
  wire [9:0]    reg_addr;
  wire          reg_write;
  wire [31:0]   reg_wdata;
  wire          reg_ack;
  wire [31:0]   reg_rdata;
  wire          reg_err;
  wire          core_busy;
  wire          ingress_enable;
  wire          egress_enable;
  wire          mbist_done;
  wire [11:0]   mbist_fail;
  wire          mbist_ce_big;
  wire          mbist_ce_small;
  wire          mbist_we;
  wire [7:0]    mbist_addr;
  wire          mbist_wdata;

  dcs_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_sync_n)
  );

  // Hold the datapath in reset through MBIST mode
  always @(posedge clk) begin
    datapath_rst_n <= rst_sync_n & ~mbist_mode_clk;
  end

  // Gate the ports from a flop of their own, away from the reset tree of the datapath
  always @(posedge clk) begin
    running <= rst_sync_n & ~mbist_mode_clk;
  end

  always @(posedge clk) begin
    if (!datapath_rst_n) begin
      port_open <= 1'b0;
    end else begin
      port_open <= init_done & ingress_enable;
    end
  end

  // Close the ports at once on a core reset
  assign init0_ready = ingress_ready[0] & running & rst_sync_n;
  assign init1_ready = ingress_ready[1] & running & rst_sync_n;
  assign init2_ready = ingress_ready[2] & running & rst_sync_n;
  assign init3_ready = ingress_ready[3] & running & rst_sync_n;
  assign egr_valid   = framer_valid & running & rst_sync_n;

  // Count descriptors in the skid buffers, and those transferred on this edge, toward STATUS empty
  assign ingress_idle = skid_empty & ~|({init3_valid, init2_valid, init1_valid, init0_valid}
                                       & {init3_ready, init2_ready, init1_ready, init0_ready});

  assign scan_out = 16'd0;

  dcs_ingress u_ingress (
    .clk           (clk),
    .rst_n         (datapath_rst_n),
    .port_open     (port_open),
    .init_valid    ({init3_valid, init2_valid, init1_valid, init0_valid}),
    .init_ready    (ingress_ready),
    .init_data     ({init3_data, init2_data, init1_data, init0_data}),
    .accept_allow  (accept_allow),
    .acc_valid     (acc_valid),
    .acc_data      (acc_data),
    .acc_initiator (acc_initiator),
    .acc_sequence  (acc_sequence),
    .skid_empty    (skid_empty),
    .scan_en       (scan_en)
  );

  dcs_enqueue #(
    .DEST_SLOTS (DEST_SLOTS)
  ) u_enqueue (
    .clk             (clk),
    .rst_n           (datapath_rst_n),
    .scan_en         (scan_en),
    .acc_valid       (acc_valid),
    .acc_data        (acc_data),
    .acc_initiator   (acc_initiator),
    .acc_sequence    (acc_sequence),
    .init_done       (init_done),
    .init_active     (init_active),
    .init_address    (init_address),
    .ev_dropped      (ev_dropped),
    .write_valid     (write_valid),
    .tail_bank       (tail_bank),
    .taken           (taken),
    .take_buffer     (take_buffer),
    .candidate_index (candidate_index),
    .desc_read       (desc_read),
    .desc_read_index (desc_read_index),
    .desc_ce         (desc_ce),
    .desc_we         (desc_we),
    .desc_addr       (desc_addr),
    .desc_wdata      (desc_wdata),
    .push            (push),
    .push_index      (push_index),
    .push_link       (push_link),
    .push_slot       (push_slot),
    .ctx_ren         (enq_ren),
    .ctx_raddr       (enq_raddr),
    .ctx_rdata       (enq_rdata),
    .ctx_wen         (enq_wen),
    .ctx_waddr       (enq_waddr),
    .ctx_wdata       (enq_wdata),
    .idle            (enqueue_idle)
  );

  dcs_alloc #(
    .DEST_SLOTS (DEST_SLOTS)
  ) u_alloc (
    .clk             (clk),
    .rst_n           (datapath_rst_n),
    .scan_en         (scan_en),
    .init_done       (init_done),
    .take_valid      (write_valid),
    .tail_bank       (tail_bank),
    .exclude         (desc_read),
    .release_valid   (free_valid),
    .release_buffer  (free_buffer),
    .acc_valid       (acc_valid),
    .queue_free      (queue_free),
    .enqueue_idle    (enqueue_idle),
    .dequeue_idle    (dequeue_idle),
    .framer_idle     (framer_idle),
    .ingress_idle    (ingress_idle),
    .taken           (taken),
    .take_buffer     (take_buffer),
    .candidate_index (candidate_index),
    .candidate_present (candidate_present),
    .accept_allow    (accept_allow),
    .free_count      (free_count),
    .qm_empty        (qm_empty)
  );

  // Link write queues, one per link bank
  dcs_link_queue u_link_queue0 (
    .clk          (clk),
    .rst_n        (datapath_rst_n),
    .scan_en      (scan_en),
    .push         (push[0]),
    .push_index   (push_index),
    .push_link    (push_link),
    .push_slot    (push_slot),
    .chase_read   (chase_read[0]),
    .chase_index  (chase_index[7:0]),
    .free_entries (queue_free[2:0]),
    .empty        (queue_empty[0]),
    .ram_ce       (link_ce[0]),
    .ram_we       (link_we[0]),
    .ram_addr     (link_addr[7:0]),
    .ram_wdata    (link_wdata[31:0]),
    .drain        (drain[0]),
    .drain_index  (drain_index[7:0]),
    .drain_slot   (drain_slot[7:0])
  );

  dcs_link_queue u_link_queue1 (
    .clk          (clk),
    .rst_n        (datapath_rst_n),
    .scan_en      (scan_en),
    .push         (push[1]),
    .push_index   (push_index),
    .push_link    (push_link),
    .push_slot    (push_slot),
    .chase_read   (chase_read[1]),
    .chase_index  (chase_index[15:8]),
    .free_entries (queue_free[5:3]),
    .empty        (queue_empty[1]),
    .ram_ce       (link_ce[1]),
    .ram_we       (link_we[1]),
    .ram_addr     (link_addr[15:8]),
    .ram_wdata    (link_wdata[63:32]),
    .drain        (drain[1]),
    .drain_index  (drain_index[15:8]),
    .drain_slot   (drain_slot[15:8])
  );

  dcs_link_queue u_link_queue2 (
    .clk          (clk),
    .rst_n        (datapath_rst_n),
    .scan_en      (scan_en),
    .push         (push[2]),
    .push_index   (push_index),
    .push_link    (push_link),
    .push_slot    (push_slot),
    .chase_read   (chase_read[2]),
    .chase_index  (chase_index[23:16]),
    .free_entries (queue_free[8:6]),
    .empty        (queue_empty[2]),
    .ram_ce       (link_ce[2]),
    .ram_we       (link_we[2]),
    .ram_addr     (link_addr[23:16]),
    .ram_wdata    (link_wdata[95:64]),
    .drain        (drain[2]),
    .drain_index  (drain_index[23:16]),
    .drain_slot   (drain_slot[23:16])
  );

  dcs_link_queue u_link_queue3 (
    .clk          (clk),
    .rst_n        (datapath_rst_n),
    .scan_en      (scan_en),
    .push         (push[3]),
    .push_index   (push_index),
    .push_link    (push_link),
    .push_slot    (push_slot),
    .chase_read   (chase_read[3]),
    .chase_index  (chase_index[31:24]),
    .free_entries (queue_free[11:9]),
    .empty        (queue_empty[3]),
    .ram_ce       (link_ce[3]),
    .ram_we       (link_we[3]),
    .ram_addr     (link_addr[31:24]),
    .ram_wdata    (link_wdata[127:96]),
    .drain        (drain[3]),
    .drain_index  (drain_index[31:24]),
    .drain_slot   (drain_slot[31:24])
  );

  dcs_scheduler #(
    .DEST_SLOTS (DEST_SLOTS)
  ) u_scheduler (
    .clk           (clk),
    .rst_n         (datapath_rst_n),
    .scan_en       (scan_en),
    .pick_enable   (init_done & egress_enable),
    .take          (take),
    .drain         (drain),
    .drain_slot    (drain_slot),
    .release_valid (release_valid),
    .release_ready (release_ready),
    .release_slot  (release_slot),
    .winner_valid  (winner_valid),
    .winner_slot   (winner_slot),
    .waiting       (slot_waiting)
  );

  dcs_dequeue u_dequeue (
    .clk             (clk),
    .rst_n           (datapath_rst_n),
    .scan_en         (scan_en),
    .init_active     (init_active),
    .init_address    (init_address),
    .egress_enable   (egress_enable),
    .winner_valid    (winner_valid),
    .winner_slot     (winner_slot),
    .slot_waiting    (slot_waiting),
    .take            (take),
    .release_valid   (release_valid),
    .release_ready   (release_ready),
    .release_slot    (release_slot),
    .ctx_ren         (deq_ren),
    .ctx_raddr       (deq_raddr),
    .ctx_rdata       (deq_rdata),
    .ctx_wen         (deq_wen),
    .ctx_waddr       (deq_waddr),
    .ctx_wdata       (deq_wdata),
    .link_rdata      (link_rdata),
    .chase_read      (chase_read),
    .chase_index     (chase_index),
    .queue_empty     (queue_empty),
    .drain           (drain),
    .drain_index     (drain_index),
    .taken           (taken),
    .candidate_index (candidate_index),
    .candidate_present (candidate_present),
    .take_write      (write_valid),
    .desc_read       (desc_read),
    .desc_read_index (desc_read_index),
    .free_valid      (free_valid),
    .free_buffer     (free_buffer),
    .hold            (hold),
    .token_valid     (token_valid),
    .beat_valid      (beat_valid),
    .beat_header     (beat_header),
    .beat_last       (beat_last),
    .beat_bank       (beat_bank),
    .beat_slot       (beat_slot),
    .beat_initiator  (beat_initiator),
    .beat_sequence   (beat_sequence),
    .beat_connect    (beat_connect),
    .beat_count      (beat_count),
    .idle            (dequeue_idle)
  );

  dcs_framer u_framer (
    .clk            (clk),
    .rst_n          (datapath_rst_n),
    .scan_en        (scan_en),
    .beat_valid     (beat_valid),
    .beat_header    (beat_header),
    .beat_last      (beat_last),
    .beat_bank      (beat_bank),
    .beat_slot      (beat_slot),
    .beat_initiator (beat_initiator),
    .beat_sequence  (beat_sequence),
    .beat_connect   (beat_connect),
    .beat_count     (beat_count),
    .desc_rdata     (desc_rdata),
    .token_valid    (token_valid),
    .hold           (hold),
    .egr_valid      (framer_valid),
    .egr_ready      (egr_ready),
    .egr_data       (egr_data),
    .egr_header     (egr_header),
    .egr_last       (egr_last),
    .ev_sent        (ev_sent),
    .ev_batch       (ev_batch),
    .idle           (framer_idle)
  );

  // Descriptor banks
  dcs_sram_desc u_desc0 (
    .clk         (clk),
    .scan_en     (scan_en),
    .ce          (desc_ce[0]),
    .we          (desc_we[0]),
    .addr        (desc_addr[7:0]),
    .wdata       (desc_wdata),
    .mbist_sel   (mbist_mode_clk),
    .mbist_ce    (mbist_ce_big),
    .mbist_we    (mbist_we),
    .mbist_addr  (mbist_addr),
    .mbist_wdata (mbist_wdata),
    .rdata       (desc_rdata[127:0])
  );

  dcs_sram_desc u_desc1 (
    .clk         (clk),
    .scan_en     (scan_en),
    .ce          (desc_ce[1]),
    .we          (desc_we[1]),
    .addr        (desc_addr[15:8]),
    .wdata       (desc_wdata),
    .mbist_sel   (mbist_mode_clk),
    .mbist_ce    (mbist_ce_big),
    .mbist_we    (mbist_we),
    .mbist_addr  (mbist_addr),
    .mbist_wdata (mbist_wdata),
    .rdata       (desc_rdata[255:128])
  );

  dcs_sram_desc u_desc2 (
    .clk         (clk),
    .scan_en     (scan_en),
    .ce          (desc_ce[2]),
    .we          (desc_we[2]),
    .addr        (desc_addr[23:16]),
    .wdata       (desc_wdata),
    .mbist_sel   (mbist_mode_clk),
    .mbist_ce    (mbist_ce_big),
    .mbist_we    (mbist_we),
    .mbist_addr  (mbist_addr),
    .mbist_wdata (mbist_wdata),
    .rdata       (desc_rdata[383:256])
  );

  dcs_sram_desc u_desc3 (
    .clk         (clk),
    .scan_en     (scan_en),
    .ce          (desc_ce[3]),
    .we          (desc_we[3]),
    .addr        (desc_addr[31:24]),
    .wdata       (desc_wdata),
    .mbist_sel   (mbist_mode_clk),
    .mbist_ce    (mbist_ce_big),
    .mbist_we    (mbist_we),
    .mbist_addr  (mbist_addr),
    .mbist_wdata (mbist_wdata),
    .rdata       (desc_rdata[511:384])
  );

  // Link banks
  dcs_sram_link u_link0 (
    .clk         (clk),
    .scan_en     (scan_en),
    .ce          (link_ce[0]),
    .we          (link_we[0]),
    .addr        (link_addr[7:0]),
    .wdata       (link_wdata[31:0]),
    .mbist_sel   (mbist_mode_clk),
    .mbist_ce    (mbist_ce_big),
    .mbist_we    (mbist_we),
    .mbist_addr  (mbist_addr),
    .mbist_wdata (mbist_wdata),
    .rdata       (link_rdata[31:0])
  );

  dcs_sram_link u_link1 (
    .clk         (clk),
    .scan_en     (scan_en),
    .ce          (link_ce[1]),
    .we          (link_we[1]),
    .addr        (link_addr[15:8]),
    .wdata       (link_wdata[63:32]),
    .mbist_sel   (mbist_mode_clk),
    .mbist_ce    (mbist_ce_big),
    .mbist_we    (mbist_we),
    .mbist_addr  (mbist_addr),
    .mbist_wdata (mbist_wdata),
    .rdata       (link_rdata[63:32])
  );

  dcs_sram_link u_link2 (
    .clk         (clk),
    .scan_en     (scan_en),
    .ce          (link_ce[2]),
    .we          (link_we[2]),
    .addr        (link_addr[23:16]),
    .wdata       (link_wdata[95:64]),
    .mbist_sel   (mbist_mode_clk),
    .mbist_ce    (mbist_ce_big),
    .mbist_we    (mbist_we),
    .mbist_addr  (mbist_addr),
    .mbist_wdata (mbist_wdata),
    .rdata       (link_rdata[95:64])
  );

  dcs_sram_link u_link3 (
    .clk         (clk),
    .scan_en     (scan_en),
    .ce          (link_ce[3]),
    .we          (link_we[3]),
    .addr        (link_addr[31:24]),
    .wdata       (link_wdata[127:96]),
    .mbist_sel   (mbist_mode_clk),
    .mbist_ce    (mbist_ce_big),
    .mbist_we    (mbist_we),
    .mbist_addr  (mbist_addr),
    .mbist_wdata (mbist_wdata),
    .rdata       (link_rdata[127:96])
  );

  // Enqueue context tables
  dcs_sram_ctx u_ctx_enq0 (
    .clk         (clk),
    .scan_en     (scan_en),
    .ren         (enq_ren[0]),
    .raddr       (enq_raddr),
    .rdata       (enq_rdata[63:0]),
    .wen         (enq_wen[0]),
    .waddr       (enq_waddr),
    .wdata       (enq_wdata[63:0]),
    .mbist_sel   (mbist_mode_clk),
    .mbist_ce    (mbist_ce_small),
    .mbist_we    (mbist_we),
    .mbist_addr  (mbist_addr[6:0]),
    .mbist_wdata (mbist_wdata)
  );

  dcs_sram_ctx u_ctx_enq1 (
    .clk         (clk),
    .scan_en     (scan_en),
    .ren         (enq_ren[1]),
    .raddr       (enq_raddr),
    .rdata       (enq_rdata[127:64]),
    .wen         (enq_wen[1]),
    .waddr       (enq_waddr),
    .wdata       (enq_wdata[127:64]),
    .mbist_sel   (mbist_mode_clk),
    .mbist_ce    (mbist_ce_small),
    .mbist_we    (mbist_we),
    .mbist_addr  (mbist_addr[6:0]),
    .mbist_wdata (mbist_wdata)
  );

  // Dequeue context tables
  dcs_sram_ctx u_ctx_deq0 (
    .clk         (clk),
    .scan_en     (scan_en),
    .ren         (deq_ren[0]),
    .raddr       (deq_raddr),
    .rdata       (deq_rdata[63:0]),
    .wen         (deq_wen[0]),
    .waddr       (deq_waddr),
    .wdata       (deq_wdata[63:0]),
    .mbist_sel   (mbist_mode_clk),
    .mbist_ce    (mbist_ce_small),
    .mbist_we    (mbist_we),
    .mbist_addr  (mbist_addr[6:0]),
    .mbist_wdata (mbist_wdata)
  );

  dcs_sram_ctx u_ctx_deq1 (
    .clk         (clk),
    .scan_en     (scan_en),
    .ren         (deq_ren[1]),
    .raddr       (deq_raddr),
    .rdata       (deq_rdata[127:64]),
    .wen         (deq_wen[1]),
    .waddr       (deq_waddr),
    .wdata       (deq_wdata[127:64]),
    .mbist_sel   (mbist_mode_clk),
    .mbist_ce    (mbist_ce_small),
    .mbist_we    (mbist_we),
    .mbist_addr  (mbist_addr[6:0]),
    .mbist_wdata (mbist_wdata)
  );

  dcs_passthru u_passthru (
    .clk     (clk),
    .dma_in  (dma_in),
    .dma_out (dma_out)
  );

  dcs_ahb u_ahb (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .reg_req       (reg_req),
    .reg_addr      (reg_addr),
    .reg_write     (reg_write),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .reg_err       (reg_err),
    .core_busy     (core_busy)
  );

  dcs_regs #(
    .DEST_SLOTS (DEST_SLOTS)
  ) u_regs (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .scan_en        (scan_en),
    .reg_req        (reg_req),
    .reg_addr       (reg_addr),
    .reg_write      (reg_write),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .reg_err        (reg_err),
    .init_done      (init_done),
    .mbist_mode     (mbist_mode_clk),
    .core_busy      (core_busy),
    .ingress_enable (ingress_enable),
    .egress_enable  (egress_enable),
    .ev_accepted    (acc_valid),
    .ev_dropped     (ev_dropped),
    .ev_sent        (ev_sent),
    .ev_batch       (ev_batch),
    .free_count     (free_count),
    .qm_empty       (qm_empty)
  );

  dcs_mbist u_mbist (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .scan_en         (scan_en),
    .mbist_mode_tck  (mbist_mode_tck),
    .mbist_start_tck (mbist_start_tck),
    .mbist_mode      (mbist_mode_clk),
    .done            (mbist_done),
    .fail            (mbist_fail),
    .mbist_ce_big    (mbist_ce_big),
    .mbist_ce_small  (mbist_ce_small),
    .mbist_we        (mbist_we),
    .mbist_addr      (mbist_addr),
    .mbist_wdata     (mbist_wdata),
    .desc_rdata      (desc_rdata),
    .link_rdata      (link_rdata),
    .ctx_rdata       ({deq_rdata, enq_rdata})
  );

  dcs_tap u_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .mbist_mode  (mbist_mode_tck),
    .mbist_start (mbist_start_tck),
    .scan_mode   (scan_mode),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail)
  );

endmodule
