// Maia-MMB emulated-memory bridge
module maia_mmb
  import mmb_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 32
) (
  // core clock and reset
  input  logic                    clk_core,
  input  logic                    rst_core_n,

  // PHY receive, lane 0
  input  logic                    rx_clk_0,
  input  logic                    rx_rst_n_0,
  input  logic [63:0]             rx_data_0,
  input  logic                    rx_valid_0,

  // PHY receive, lane 1
  input  logic                    rx_clk_1,
  input  logic                    rx_rst_n_1,
  input  logic [63:0]             rx_data_1,
  input  logic                    rx_valid_1,

  // PHY receive, lane 2
  input  logic                    rx_clk_2,
  input  logic                    rx_rst_n_2,
  input  logic [63:0]             rx_data_2,
  input  logic                    rx_valid_2,

  // PHY receive, lane 3
  input  logic                    rx_clk_3,
  input  logic                    rx_rst_n_3,
  input  logic [63:0]             rx_data_3,
  input  logic                    rx_valid_3,

  // PHY transmit
  output logic [31:0]             tx_data_0,
  output logic [31:0]             tx_data_1,
  output logic [31:0]             tx_data_2,
  output logic [31:0]             tx_data_3,

  // AXI4 read address
  input  logic                    axi_arvalid,
  output logic                    axi_arready,
  input  logic [ID_BITS-1:0]      axi_arid,
  input  logic [ADDR_BITS-1:0]    axi_araddr,
  input  logic [7:0]              axi_arlen,
  input  logic [2:0]              axi_arsize,
  input  logic [1:0]              axi_arburst,

  // AXI4 read data
  output logic                    axi_rvalid,
  input  logic                    axi_rready,
  output logic [ID_BITS-1:0]      axi_rid,
  output logic [BEAT_BITS-1:0]    axi_rdata,
  output logic [1:0]              axi_rresp,
  output logic                    axi_rlast,

  // AXI4 write address
  input  logic                    axi_awvalid,
  output logic                    axi_awready,
  input  logic [ID_BITS-1:0]      axi_awid,
  input  logic [ADDR_BITS-1:0]    axi_awaddr,
  input  logic [7:0]              axi_awlen,
  input  logic [2:0]              axi_awsize,
  input  logic [1:0]              axi_awburst,

  // AXI4 write data
  input  logic                    axi_wvalid,
  output logic                    axi_wready,
  input  logic [BEAT_BITS-1:0]    axi_wdata,
  input  logic [STRB_BITS-1:0]    axi_wstrb,
  input  logic                    axi_wlast,

  // AXI4 write response
  output logic                    axi_bvalid,
  input  logic                    axi_bready,
  output logic [ID_BITS-1:0]      axi_bid,
  output logic [1:0]              axi_bresp,

  // target clock control
  output logic                    freeze,

  // APB
  input  logic                    pclk,
  input  logic                    presetn,
  input  logic                    apb_psel,
  input  logic                    apb_penable,
  input  logic                    apb_pwrite,
  input  logic [11:0]             apb_paddr,
  input  logic [31:0]             apb_pwdata,
  output logic [31:0]             apb_prdata,
  output logic                    apb_pready,
  output logic                    apb_pslverr,

  // scan
  input  logic                    scan_en,
  input  logic                    scan_mode,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out
);

  // resets
  logic core_rst_n;
  logic apb_rst_n;

  mmb_reset_sync u_core_reset_sync (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .scan_mode   (scan_mode),
    .rst_sync_n  (core_rst_n)
  );

  mmb_reset_sync u_apb_reset_sync (
    .clk         (pclk),
    .rst_async_n (presetn),
    .scan_mode   (scan_mode),
    .rst_sync_n  (apb_rst_n)
  );

  // The flow stitches the scan chains after synthesis.
  assign scan_out = '0;

  // lane receive
  logic                        read_strobe;
  logic [LANES-1:0]            lane_marker_due;
  logic [LANES-1:0][63:0]      lane_word;
  logic [LANES-1:0]            lane_word_valid;
  logic [LANES-1:0]            lane_word_is_marker;
  logic [LANES-1:0]            lane_word_is_skip;
  logic [LANES-1:0]            lane_rst_n;

  mmb_lane_rx #(.LANE(0)) u_lane0 (
    .rx_clk         (rx_clk_0),
    .rx_rst_n       (rx_rst_n_0),
    .rx_data        (rx_data_0),
    .rx_valid       (rx_valid_0),
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .read_strobe    (read_strobe),
    .marker_due     (lane_marker_due[0]),
    .word           (lane_word[0]),
    .word_valid     (lane_word_valid[0]),
    .word_is_marker (lane_word_is_marker[0]),
    .word_is_skip   (lane_word_is_skip[0]),
    .lane_rst_n     (lane_rst_n[0])
  );

  mmb_lane_rx #(.LANE(1)) u_lane1 (
    .rx_clk         (rx_clk_1),
    .rx_rst_n       (rx_rst_n_1),
    .rx_data        (rx_data_1),
    .rx_valid       (rx_valid_1),
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .read_strobe    (read_strobe),
    .marker_due     (lane_marker_due[1]),
    .word           (lane_word[1]),
    .word_valid     (lane_word_valid[1]),
    .word_is_marker (lane_word_is_marker[1]),
    .word_is_skip   (lane_word_is_skip[1]),
    .lane_rst_n     (lane_rst_n[1])
  );

  mmb_lane_rx #(.LANE(2)) u_lane2 (
    .rx_clk         (rx_clk_2),
    .rx_rst_n       (rx_rst_n_2),
    .rx_data        (rx_data_2),
    .rx_valid       (rx_valid_2),
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .read_strobe    (read_strobe),
    .marker_due     (lane_marker_due[2]),
    .word           (lane_word[2]),
    .word_valid     (lane_word_valid[2]),
    .word_is_marker (lane_word_is_marker[2]),
    .word_is_skip   (lane_word_is_skip[2]),
    .lane_rst_n     (lane_rst_n[2])
  );

  mmb_lane_rx #(.LANE(3)) u_lane3 (
    .rx_clk         (rx_clk_3),
    .rx_rst_n       (rx_rst_n_3),
    .rx_data        (rx_data_3),
    .rx_valid       (rx_valid_3),
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .read_strobe    (read_strobe),
    .marker_due     (lane_marker_due[3]),
    .word           (lane_word[3]),
    .word_valid     (lane_word_valid[3]),
    .word_is_marker (lane_word_is_marker[3]),
    .word_is_skip   (lane_word_is_skip[3]),
    .lane_rst_n     (lane_rst_n[3])
  );

  // deskew and CRC check
  logic [FLIT_BITS-1:0]      flit;
  logic                      flit_valid;
  logic                      aligned;
  logic                      event_align_loss;
  logic [FLIT_BODY_BITS-1:0] body;
  logic                      body_valid;
  logic                      event_crc_error;

  mmb_deskew u_deskew (
    .clk_core            (clk_core),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .lane_rst_n          (lane_rst_n),
    .lane_word           (lane_word),
    .lane_word_valid     (lane_word_valid),
    .lane_word_is_marker (lane_word_is_marker),
    .lane_word_is_skip   (lane_word_is_skip),
    .read_strobe         (read_strobe),
    .lane_marker_due     (lane_marker_due),
    .flit                (flit),
    .flit_valid          (flit_valid),
    .aligned             (aligned),
    .align_loss          (event_align_loss)
  );

  mmb_crc_check u_crc_check (
    .clk_core   (clk_core),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .flit       (flit),
    .flit_valid (flit_valid),
    .body       (body),
    .body_valid (body_valid),
    .crc_error  (event_crc_error)
  );

  // register bank
  logic        prefetch_enable;
  logic [15:0] read_timeout;
  logic [15:0] write_timeout;
  logic [15:0] init_timeout;
  logic        link_up;
  logic [6:0]  window;
  logic        event_hit;
  logic        event_miss;
  logic        event_retry;
  logic        event_prefetch;
  logic        event_dropped;

  mmb_csr u_csr (
    .pclk             (pclk),
    .apb_rst_n        (apb_rst_n),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .clk_core         (clk_core),
    .core_rst_n       (core_rst_n),
    .prefetch_enable  (prefetch_enable),
    .read_timeout     (read_timeout),
    .write_timeout    (write_timeout),
    .init_timeout     (init_timeout),
    .link_up          (link_up),
    .aligned          (aligned),
    .freeze           (freeze),
    .window           (window),
    .event_hit        (event_hit),
    .event_miss       (event_miss),
    .event_crc_error  (event_crc_error),
    .event_retry      (event_retry),
    .event_prefetch   (event_prefetch),
    .event_dropped    (event_dropped),
    .event_align_loss (event_align_loss)
  );

  // AXI front end
  logic                      read_accept;
  logic                      write_accept;
  logic                      read_ready_next;
  logic                      write_ready_next;
  logic                      burst_complete_next;
  logic                      read_valid;
  logic [ID_BITS-1:0]        read_id;
  logic [LINE_BITS-1:0]      read_line;
  logic [1:0]                read_start;
  logic [7:0]                read_len;
  logic                      read_wrap;
  logic                      read_error;
  logic                      write_valid;
  logic [ID_BITS-1:0]        write_id;
  logic [LINE_BITS-1:0]      write_line;
  logic [1:0]                write_start;
  logic [1:0]                write_len;
  logic                      write_wrap;
  logic                      write_error;
  logic [2:0]                write_count;
  logic [3:0][BEAT_BITS-1:0] burst_data;
  logic [3:0][STRB_BITS-1:0] burst_strb;
  logic                      r_push;
  logic [ID_BITS-1:0]        r_push_id;
  logic [BEAT_BITS-1:0]      r_push_data;
  logic                      r_push_error;
  logic                      r_push_last;
  logic [5:0]                r_push_ticket;
  logic                      r_taken;
  logic                      ticket_release;
  logic [5:0]                ticket_release_index;
  logic                      b_push;
  logic [ID_BITS-1:0]        b_push_id;
  logic                      b_push_error;
  logic                      b_room_next;

  mmb_axi_if u_axi_if (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .axi_arvalid          (axi_arvalid),
    .axi_arready          (axi_arready),
    .axi_arid             (axi_arid),
    .axi_araddr           (axi_araddr),
    .axi_arlen            (axi_arlen),
    .axi_arsize           (axi_arsize),
    .axi_arburst          (axi_arburst),
    .axi_rvalid           (axi_rvalid),
    .axi_rready           (axi_rready),
    .axi_rid              (axi_rid),
    .axi_rdata            (axi_rdata),
    .axi_rresp            (axi_rresp),
    .axi_rlast            (axi_rlast),
    .axi_awvalid          (axi_awvalid),
    .axi_awready          (axi_awready),
    .axi_awid             (axi_awid),
    .axi_awaddr           (axi_awaddr),
    .axi_awlen            (axi_awlen),
    .axi_awsize           (axi_awsize),
    .axi_awburst          (axi_awburst),
    .axi_wvalid           (axi_wvalid),
    .axi_wready           (axi_wready),
    .axi_wdata            (axi_wdata),
    .axi_wstrb            (axi_wstrb),
    .axi_wlast            (axi_wlast),
    .axi_bvalid           (axi_bvalid),
    .axi_bready           (axi_bready),
    .axi_bid              (axi_bid),
    .axi_bresp            (axi_bresp),
    .read_accept          (read_accept),
    .write_accept         (write_accept),
    .read_ready_next      (read_ready_next),
    .write_ready_next     (write_ready_next),
    .burst_complete_next  (burst_complete_next),
    .read_valid           (read_valid),
    .read_id              (read_id),
    .read_line            (read_line),
    .read_start           (read_start),
    .read_len             (read_len),
    .read_wrap            (read_wrap),
    .read_error           (read_error),
    .write_valid          (write_valid),
    .write_id             (write_id),
    .write_line           (write_line),
    .write_start          (write_start),
    .write_len            (write_len),
    .write_wrap           (write_wrap),
    .write_error          (write_error),
    .write_count          (write_count),
    .burst_data           (burst_data),
    .burst_strb           (burst_strb),
    .r_push               (r_push),
    .r_push_id            (r_push_id),
    .r_push_data          (r_push_data),
    .r_push_error         (r_push_error),
    .r_push_last          (r_push_last),
    .r_push_ticket        (r_push_ticket),
    .r_taken              (r_taken),
    .ticket_release       (ticket_release),
    .ticket_release_index (ticket_release_index),
    .b_push               (b_push),
    .b_push_id            (b_push_id),
    .b_push_error         (b_push_error),
    .b_room_next          (b_room_next)
  );

  // lookup pipeline
  logic [5:0]                 next_ticket;
  logic                       ticket_take;
  logic                       slot_freed;
  logic [5:0]                 next_slot;
  logic                       ticket_update;
  logic [5:0]                 ticket_index;
  logic                       ticket_first;
  logic [ID_BITS-1:0]         ticket_id;
  logic [1:0]                 ticket_start;
  logic [7:0]                 ticket_len;
  logic                       ticket_wrap;
  logic [1:0]                 ticket_kind;
  logic [5:0]                 ticket_set;
  logic [1:0]                 ticket_way;
  logic                       ticket_join;
  logic [5:0]                 ticket_slot;
  logic                       ticket_allocate;
  logic                       ticket_waiting;
  logic                       tracker_match_valid;
  logic [LINE_BITS-1:0]       tracker_match_line;
  logic                       tracker_match_any;
  logic [5:0]                 tracker_match_entry;
  logic                       tracker_match_prefetch;
  logic                       tracker_match_complete;
  logic [TRACKER_ENTRIES-1:0] tracker_match_vector;
  logic [6:0]                 tracker_free_count;
  logic [6:0]                 tracker_outstanding;
  logic [5:0]                 tracker_alloc_entry;
  logic [TRACKER_ENTRIES-1:0] tracker_live;
  logic [5:0]                 tracker_join_entry;
  logic [5:0]                 tracker_join_slot;
  logic                       tracker_allocate;
  logic [LINE_BITS-1:0]       tracker_allocate_line;
  logic                       tracker_allocate_demand;
  logic [5:0]                 tracker_allocate_slot;
  logic                       tracker_stale;
  logic [TRACKER_ENTRIES-1:0] tracker_stale_vector;
  logic                       a3_write_valid;
  logic [LINE_BITS-1:0]       a3_write_line;
  logic                       tag_write_request;
  logic                       tag_write_grant;
  logic                       tag_write_now;
  logic [LINE_BITS-1:0]       tag_write_line;
  logic [1:0]                 tag_write_way;
  logic                       tag_write_prefetched;
  logic                       retire_valid;
  logic [5:0]                 retire_entry;
  logic                       retire_demand;
  logic [5:0]                 retire_slot;
  logic                       tag_read;
  logic [5:0]                 tag_read_set;
  logic [5:0]                 a2_set;
  logic [WAYS-1:0][27:0]      tag_word;
  logic [WAYS-1:0]            valid_row;
  logic                       victim_valid;
  logic [5:0]                 victim_set;
  logic [1:0]                 victim_way;
  logic                       a3_hit_valid;
  logic [5:0]                 a3_hit_set;
  logic [1:0]                 a3_hit_way;
  logic                       invalidate_valid;
  logic [5:0]                 invalidate_set;
  logic [1:0]                 invalidate_way;
  logic                       wcb_match_valid;
  logic [LINE_BITS-1:0]       wcb_match_line;
  logic                       a2_write_valid;
  logic                       wcb_open_any;
  logic [4:0]                 wcb_open_entry;
  logic                       wcb_sending_any;
  logic [4:0]                 wcb_sending_entry;
  logic [5:0]                 wcb_free_count;
  logic [4:0]                 wcb_alloc_entry;
  logic [WCB_ENTRIES-1:0]     wcb_live;
  logic                       wcb_freed;
  logic [4:0]                 wcb_freed_entry;
  logic                       write_done;
  logic                       wcb_command;
  logic                       wcb_command_error;
  logic                       wcb_command_merge;
  logic [4:0]                 wcb_command_entry;
  logic                       wcb_command_after;
  logic [4:0]                 wcb_command_after_entry;
  logic [LINE_BITS-1:0]       wcb_command_line;
  logic [ID_BITS-1:0]         wcb_command_id;
  logic                       prefetch_request;
  logic [LINE_BITS-1:0]       prefetch_line;
  logic                       prefetch_grant;
  logic                       prefetch_spare;
  logic                       prefetch_trigger;
  logic [LINE_BITS-1:0]       prefetch_trigger_line;
  logic                       freeze_raise;

  mmb_lookup #(.TRACKER_ENTRIES(TRACKER_ENTRIES)) u_lookup (
    .clk                     (clk_core),
    .rst_n                   (core_rst_n),
    .scan_en                 (scan_en),
    .read_accept             (read_accept),
    .write_accept            (write_accept),
    .burst_complete_next     (burst_complete_next),
    .b_room_next             (b_room_next),
    .read_ready_next         (read_ready_next),
    .write_ready_next        (write_ready_next),
    .read_valid              (read_valid),
    .read_id                 (read_id),
    .read_line               (read_line),
    .read_start              (read_start),
    .read_len                (read_len),
    .read_wrap               (read_wrap),
    .read_error              (read_error),
    .write_valid             (write_valid),
    .write_id                (write_id),
    .write_line              (write_line),
    .write_error             (write_error),
    .next_ticket             (next_ticket),
    .ticket_take             (ticket_take),
    .ticket_release          (ticket_release),
    .slot_freed              (slot_freed),
    .next_slot               (next_slot),
    .ticket_update           (ticket_update),
    .ticket_index            (ticket_index),
    .ticket_first            (ticket_first),
    .ticket_id               (ticket_id),
    .ticket_start            (ticket_start),
    .ticket_len              (ticket_len),
    .ticket_wrap             (ticket_wrap),
    .ticket_kind             (ticket_kind),
    .ticket_set              (ticket_set),
    .ticket_way              (ticket_way),
    .ticket_join             (ticket_join),
    .ticket_slot             (ticket_slot),
    .ticket_allocate         (ticket_allocate),
    .ticket_waiting          (ticket_waiting),
    .tracker_match_valid     (tracker_match_valid),
    .tracker_match_line      (tracker_match_line),
    .tracker_match_any       (tracker_match_any),
    .tracker_match_entry     (tracker_match_entry),
    .tracker_match_prefetch  (tracker_match_prefetch),
    .tracker_match_complete  (tracker_match_complete),
    .tracker_match_vector    (tracker_match_vector),
    .tracker_free_count      (tracker_free_count),
    .tracker_outstanding     (tracker_outstanding),
    .tracker_alloc_entry     (tracker_alloc_entry),
    .tracker_live            (tracker_live),
    .tracker_join_entry      (tracker_join_entry),
    .tracker_join_slot       (tracker_join_slot),
    .tracker_allocate        (tracker_allocate),
    .tracker_allocate_line   (tracker_allocate_line),
    .tracker_allocate_demand (tracker_allocate_demand),
    .tracker_allocate_slot   (tracker_allocate_slot),
    .tracker_stale           (tracker_stale),
    .tracker_stale_vector    (tracker_stale_vector),
    .a3_write_valid          (a3_write_valid),
    .a3_write_line           (a3_write_line),
    .tag_write_request       (tag_write_request),
    .tag_write_grant         (tag_write_grant),
    .tag_write_now           (tag_write_now),
    .tag_write_line          (tag_write_line),
    .tag_write_way           (tag_write_way),
    .tag_write_prefetched    (tag_write_prefetched),
    .retire_valid            (retire_valid),
    .retire_entry            (retire_entry),
    .tag_read                (tag_read),
    .tag_read_set            (tag_read_set),
    .a2_set                  (a2_set),
    .tag_word                (tag_word),
    .valid_row               (valid_row),
    .victim_valid            (victim_valid),
    .victim_set              (victim_set),
    .victim_way              (victim_way),
    .a3_hit_valid            (a3_hit_valid),
    .a3_hit_set              (a3_hit_set),
    .a3_hit_way              (a3_hit_way),
    .invalidate_valid        (invalidate_valid),
    .invalidate_set          (invalidate_set),
    .invalidate_way          (invalidate_way),
    .wcb_match_valid         (wcb_match_valid),
    .wcb_match_line          (wcb_match_line),
    .a2_write_valid          (a2_write_valid),
    .wcb_open_any            (wcb_open_any),
    .wcb_open_entry          (wcb_open_entry),
    .wcb_sending_any         (wcb_sending_any),
    .wcb_sending_entry       (wcb_sending_entry),
    .wcb_free_count          (wcb_free_count),
    .wcb_alloc_entry         (wcb_alloc_entry),
    .wcb_live                (wcb_live),
    .wcb_freed               (wcb_freed),
    .wcb_freed_entry         (wcb_freed_entry),
    .write_done              (write_done),
    .wcb_command             (wcb_command),
    .wcb_command_error       (wcb_command_error),
    .wcb_command_merge       (wcb_command_merge),
    .wcb_command_entry       (wcb_command_entry),
    .wcb_command_after       (wcb_command_after),
    .wcb_command_after_entry (wcb_command_after_entry),
    .wcb_command_line        (wcb_command_line),
    .wcb_command_id          (wcb_command_id),
    .prefetch_request        (prefetch_request),
    .prefetch_line           (prefetch_line),
    .prefetch_grant          (prefetch_grant),
    .prefetch_spare          (prefetch_spare),
    .prefetch_trigger        (prefetch_trigger),
    .prefetch_trigger_line   (prefetch_trigger_line),
    .link_up                 (link_up),
    .window                  (window),
    .freeze_raise            (freeze_raise),
    .event_hit               (event_hit),
    .event_miss              (event_miss)
  );

  // tracker
  logic                 beat_check;
  logic [5:0]           beat_tag;
  logic [1:0]           beat_generation;
  logic [1:0]           beat_index;
  logic [LINE_BITS-1:0] beat_line;
  logic                 beat_accept;
  logic                 beat_demand;
  logic [5:0]           beat_slot;
  logic                 beat_fill;
  logic                 fill_push;
  logic [5:0]           fill_push_entry;
  logic [1:0]           fill_push_beat;
  logic [BEAT_BITS-1:0] fill_push_data;
  logic                 fill_room;
  logic                 fill_refused;
  logic [5:0]           fill_refused_entry;
  logic                 fill_popped;
  logic [5:0]           fill_popped_entry;
  logic                 way_assign;
  logic [5:0]           way_assign_entry;
  logic [1:0]           way_assign_way;
  logic                 fill_drop;
  logic [5:0]           fill_drop_entry;
  logic [5:0]           head_entry;
  logic                 head_way_assigned;
  logic [1:0]           head_way;
  logic                 head_discard;
  logic [LINE_BITS-1:0] head_line;
  logic [5:0]           query_set;
  logic [WAYS-1:0]      pinned_ways;
  logic [WAYS-1:0]      reserved_ways;
  logic                 request_valid;
  logic [5:0]           request_tag;
  logic [1:0]           request_generation;
  logic [LINE_BITS-1:0] request_line;
  logic                 request_ready;
  logic                 flush_resent;

  mmb_tracker #(.TRACKER_ENTRIES(TRACKER_ENTRIES)) u_tracker (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .read_timeout         (read_timeout),
    .link_up              (link_up),
    .match_valid          (tracker_match_valid),
    .match_line           (tracker_match_line),
    .match_any            (tracker_match_any),
    .match_entry          (tracker_match_entry),
    .match_prefetch       (tracker_match_prefetch),
    .match_complete       (tracker_match_complete),
    .match_vector         (tracker_match_vector),
    .free_count           (tracker_free_count),
    .outstanding          (tracker_outstanding),
    .alloc_entry          (tracker_alloc_entry),
    .entry_live           (tracker_live),
    .join_entry           (tracker_join_entry),
    .join_slot            (tracker_join_slot),
    .allocate             (tracker_allocate),
    .allocate_line        (tracker_allocate_line),
    .allocate_demand      (tracker_allocate_demand),
    .allocate_slot        (tracker_allocate_slot),
    .stale                (tracker_stale),
    .stale_vector         (tracker_stale_vector),
    .a3_write_valid       (a3_write_valid),
    .a3_write_line        (a3_write_line),
    .tag_write_request    (tag_write_request),
    .tag_write_grant      (tag_write_grant),
    .tag_write_now        (tag_write_now),
    .tag_write_line       (tag_write_line),
    .tag_write_way        (tag_write_way),
    .tag_write_prefetched (tag_write_prefetched),
    .retire_valid         (retire_valid),
    .retire_entry         (retire_entry),
    .retire_demand        (retire_demand),
    .retire_slot          (retire_slot),
    .beat_check           (beat_check),
    .beat_tag             (beat_tag),
    .beat_generation      (beat_generation),
    .beat_index           (beat_index),
    .beat_line            (beat_line),
    .beat_accept          (beat_accept),
    .beat_demand          (beat_demand),
    .beat_slot            (beat_slot),
    .beat_fill            (beat_fill),
    .fill_pushed          (fill_push),
    .fill_pushed_entry    (fill_push_entry),
    .fill_refused         (fill_refused),
    .fill_refused_entry   (fill_refused_entry),
    .fill_popped          (fill_popped),
    .fill_popped_entry    (fill_popped_entry),
    .way_assign           (way_assign),
    .way_assign_entry     (way_assign_entry),
    .way_assign_way       (way_assign_way),
    .fill_drop            (fill_drop),
    .fill_drop_entry      (fill_drop_entry),
    .head_entry           (head_entry),
    .head_way_assigned    (head_way_assigned),
    .head_way             (head_way),
    .head_discard         (head_discard),
    .head_line            (head_line),
    .query_set            (query_set),
    .reserved_ways        (reserved_ways),
    .request_valid        (request_valid),
    .request_tag          (request_tag),
    .request_generation   (request_generation),
    .request_line         (request_line),
    .request_ready        (request_ready),
    .flush_resent         (flush_resent),
    .event_retry          (event_retry),
    .event_prefetch       (event_prefetch)
  );

  // cache
  logic                 hit_read;
  logic [1:0]           hit_read_way;
  logic [7:0]           hit_read_row;
  logic [BEAT_BITS-1:0] hit_read_data;

  mmb_cache u_cache (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .tag_read             (tag_read),
    .tag_read_set         (tag_read_set),
    .a2_set               (a2_set),
    .tag_word             (tag_word),
    .valid_row            (valid_row),
    .a3_hit_valid         (a3_hit_valid),
    .a3_hit_set           (a3_hit_set),
    .a3_hit_way           (a3_hit_way),
    .invalidate_valid     (invalidate_valid),
    .invalidate_set       (invalidate_set),
    .invalidate_way       (invalidate_way),
    .tag_write_now        (tag_write_now),
    .tag_write_line       (tag_write_line),
    .tag_write_way        (tag_write_way),
    .tag_write_prefetched (tag_write_prefetched),
    .fill_push            (fill_push),
    .fill_push_entry      (fill_push_entry),
    .fill_push_beat       (fill_push_beat),
    .fill_push_data       (fill_push_data),
    .fill_room            (fill_room),
    .head_entry           (head_entry),
    .head_way_assigned    (head_way_assigned),
    .head_way             (head_way),
    .head_discard         (head_discard),
    .head_line            (head_line),
    .fill_popped          (fill_popped),
    .fill_popped_entry    (fill_popped_entry),
    .way_assign           (way_assign),
    .way_assign_entry     (way_assign_entry),
    .way_assign_way       (way_assign_way),
    .fill_drop            (fill_drop),
    .fill_drop_entry      (fill_drop_entry),
    .query_set            (query_set),
    .pinned_ways          (pinned_ways),
    .reserved_ways        (reserved_ways),
    .victim_valid         (victim_valid),
    .victim_set           (victim_set),
    .victim_way           (victim_way),
    .hit_read             (hit_read),
    .hit_read_way         (hit_read_way),
    .hit_read_row         (hit_read_row),
    .hit_read_data        (hit_read_data)
  );

  // reorder buffer and response scheduler
  logic                 rob_write;
  logic [5:0]           rob_write_slot;
  logic [1:0]           rob_write_beat;
  logic [BEAT_BITS-1:0] rob_write_data;
  logic                 waiting_any;

  mmb_rob u_rob (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .ticket_take          (ticket_take),
    .next_ticket          (next_ticket),
    .next_slot            (next_slot),
    .slot_freed           (slot_freed),
    .ticket_update        (ticket_update),
    .ticket_index         (ticket_index),
    .ticket_first         (ticket_first),
    .ticket_id            (ticket_id),
    .ticket_start         (ticket_start),
    .ticket_len           (ticket_len),
    .ticket_wrap          (ticket_wrap),
    .ticket_kind          (ticket_kind),
    .ticket_set           (ticket_set),
    .ticket_way           (ticket_way),
    .ticket_join          (ticket_join),
    .ticket_slot          (ticket_slot),
    .ticket_allocate      (ticket_allocate),
    .ticket_waiting       (ticket_waiting),
    .retire_valid         (retire_valid),
    .retire_demand        (retire_demand),
    .retire_slot          (retire_slot),
    .rob_write            (rob_write),
    .rob_write_slot       (rob_write_slot),
    .rob_write_beat       (rob_write_beat),
    .rob_write_data       (rob_write_data),
    .query_set            (query_set),
    .pinned_ways          (pinned_ways),
    .hit_read             (hit_read),
    .hit_read_way         (hit_read_way),
    .hit_read_row         (hit_read_row),
    .hit_read_data        (hit_read_data),
    .r_push               (r_push),
    .r_push_id            (r_push_id),
    .r_push_data          (r_push_data),
    .r_push_error         (r_push_error),
    .r_push_last          (r_push_last),
    .r_push_ticket        (r_push_ticket),
    .r_taken              (r_taken),
    .ticket_release       (ticket_release),
    .ticket_release_index (ticket_release_index),
    .waiting_any          (waiting_any)
  );

  // write-combine buffer
  logic                 wcb_full;
  logic                 ack_check;
  logic [5:0]           ack_tag;
  logic [1:0]           ack_generation;
  logic [LINE_BITS-1:0] ack_line;
  logic                 ack_accept;
  logic                 flush_valid;
  logic [4:0]           flush_tag;
  logic [1:0]           flush_generation;
  logic [1:0]           flush_beat;
  logic [STRB_BITS-1:0] flush_mask;
  logic [LINE_BITS-1:0] flush_line;
  logic [BEAT_BITS-1:0] flush_data;
  logic                 flush_ready;

  mmb_wcb u_wcb (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .write_timeout       (write_timeout),
    .link_up             (link_up),
    .holder_load         (write_valid),
    .holder_start        (write_start),
    .holder_len          (write_len),
    .holder_wrap         (write_wrap),
    .holder_count        (write_count),
    .holder_data_in      (burst_data),
    .holder_strb_in      (burst_strb),
    .match_valid         (wcb_match_valid),
    .match_line          (wcb_match_line),
    .a2_write_valid      (a2_write_valid),
    .open_any            (wcb_open_any),
    .open_entry          (wcb_open_entry),
    .sending_any         (wcb_sending_any),
    .sending_entry       (wcb_sending_entry),
    .free_count          (wcb_free_count),
    .alloc_entry         (wcb_alloc_entry),
    .entry_live          (wcb_live),
    .full                (wcb_full),
    .command             (wcb_command),
    .command_error       (wcb_command_error),
    .command_merge       (wcb_command_merge),
    .command_entry       (wcb_command_entry),
    .command_after       (wcb_command_after),
    .command_after_entry (wcb_command_after_entry),
    .command_line        (wcb_command_line),
    .command_id          (wcb_command_id),
    .write_done          (write_done),
    .b_push              (b_push),
    .b_push_id           (b_push_id),
    .b_push_error        (b_push_error),
    .ack_check           (ack_check),
    .ack_tag             (ack_tag),
    .ack_generation      (ack_generation),
    .ack_line            (ack_line),
    .ack_accept          (ack_accept),
    .freed               (wcb_freed),
    .freed_entry         (wcb_freed_entry),
    .flush_valid         (flush_valid),
    .flush_tag           (flush_tag),
    .flush_generation    (flush_generation),
    .flush_beat          (flush_beat),
    .flush_mask          (flush_mask),
    .flush_line          (flush_line),
    .flush_data          (flush_data),
    .flush_ready         (flush_ready),
    .flush_resent        (flush_resent)
  );

  // prefetcher and freeze
  mmb_prefetch u_prefetch (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .prefetch_enable (prefetch_enable),
    .trigger         (prefetch_trigger),
    .trigger_line    (prefetch_trigger_line),
    .spare           (prefetch_spare),
    .request         (prefetch_request),
    .request_line    (prefetch_line),
    .grant           (prefetch_grant)
  );

  mmb_freeze u_freeze (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .raise       (freeze_raise),
    .waiting_any (waiting_any),
    .wcb_full    (wcb_full),
    .freeze      (freeze)
  );

  // link receive and transmit
  logic       init_valid;
  logic [7:0] init_sequence;
  logic       init_ready;

  mmb_link_rx u_link_rx (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .body               (body),
    .body_valid         (body_valid),
    .init_timeout       (init_timeout),
    .init_valid         (init_valid),
    .init_sequence      (init_sequence),
    .init_ready         (init_ready),
    .link_up            (link_up),
    .window             (window),
    .beat_check         (beat_check),
    .beat_tag           (beat_tag),
    .beat_generation    (beat_generation),
    .beat_index         (beat_index),
    .beat_line          (beat_line),
    .beat_accept        (beat_accept),
    .beat_demand        (beat_demand),
    .beat_slot          (beat_slot),
    .beat_fill          (beat_fill),
    .ack_check          (ack_check),
    .ack_tag            (ack_tag),
    .ack_generation     (ack_generation),
    .ack_line           (ack_line),
    .ack_accept         (ack_accept),
    .rob_write          (rob_write),
    .rob_write_slot     (rob_write_slot),
    .rob_write_beat     (rob_write_beat),
    .rob_write_data     (rob_write_data),
    .fill_push          (fill_push),
    .fill_push_entry    (fill_push_entry),
    .fill_push_beat     (fill_push_beat),
    .fill_push_data     (fill_push_data),
    .fill_room          (fill_room),
    .fill_refused       (fill_refused),
    .fill_refused_entry (fill_refused_entry),
    .event_dropped      (event_dropped)
  );

  mmb_link_tx u_link_tx (
    .clk_core         (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .init_valid       (init_valid),
    .init_sequence    (init_sequence),
    .init_ready       (init_ready),
    .read_valid       (request_valid),
    .read_tag         (request_tag),
    .read_generation  (request_generation),
    .read_line        (request_line),
    .read_ready       (request_ready),
    .write_valid      (flush_valid),
    .write_tag        (flush_tag),
    .write_generation (flush_generation),
    .write_beat       (flush_beat),
    .write_mask       (flush_mask),
    .write_line       (flush_line),
    .write_data       (flush_data),
    .write_ready      (flush_ready),
    .tx_data_0        (tx_data_0),
    .tx_data_1        (tx_data_1),
    .tx_data_2        (tx_data_2),
    .tx_data_3        (tx_data_3)
  );

endmodule
