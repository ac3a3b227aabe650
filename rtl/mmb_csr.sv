// APB register bank on pclk, with its clk_core side.
// The configuration registers live on pclk and reach clk_core as one held bundle
// under a toggle handshake, pushed again after every write, every APB reset and
// every core reset. Status and counters live on clk_core and are read through a
// second handshake that samples the selected register into a held snapshot.
module mmb_csr
  import mmb_pkg::*;
(
  // APB
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // core clock and reset
  input  logic        clk_core,
  input  logic        core_rst_n,

  // configuration to the core
  output logic        prefetch_enable,
  output logic [15:0] read_timeout,
  output logic [15:0] write_timeout,
  output logic [15:0] init_timeout,

  // status from the core
  input  logic        link_up,
  input  logic        aligned,
  input  logic        freeze,
  input  logic [6:0]  window,

  // event pulses from the core
  input  logic        event_hit,
  input  logic        event_miss,
  input  logic        event_crc_error,
  input  logic        event_retry,
  input  logic        event_prefetch,
  input  logic        event_dropped,
  input  logic        event_align_loss
);

  localparam logic [31:0] BLOCK_ID = 32'h4D4D_4203;
  localparam logic        CONTROL_RESET = 1'b1;
  localparam logic [15:0] READ_TIMEOUT_RESET = 16'h0800;
  localparam logic [15:0] WRITE_TIMEOUT_RESET = 16'h0800;
  localparam logic [15:0] INIT_TIMEOUT_RESET = 16'h1000;
  // A request or flush timed out before its answer leaves the host's queue (a
  // full window takes the receive link 64 x 8.02 = 513 cycles) can be sent again
  // for good, and so can an init timed out before the host's answer arrives.
  // Every timeout is therefore at least 1024.
  localparam logic [15:0] TIMEOUT_MIN = 16'd1024;

  localparam logic [3:0] INDEX_ID = 4'd0;
  localparam logic [3:0] INDEX_CONTROL = 4'd1;
  localparam logic [3:0] INDEX_READ_TIMEOUT = 4'd2;
  localparam logic [3:0] INDEX_WRITE_TIMEOUT = 4'd3;
  localparam logic [3:0] INDEX_INIT_TIMEOUT = 4'd4;
  localparam logic [3:0] INDEX_STATUS = 4'd5;

  localparam int COUNTERS = 8;

  function automatic logic [15:0] clamp_timeout(input logic [15:0] value);
    return (value < TIMEOUT_MIN) ? TIMEOUT_MIN : value;
  endfunction

  // pclk side: synchronized core state
  logic config_ack;
  logic config_loaded;
  logic read_ack;
  logic core_running_sync;

  // pclk side: registers
  logic        control_prefetch;
  logic [15:0] read_timeout_value;
  logic [15:0] write_timeout_value;
  logic [15:0] init_timeout_value;
  logic        control_next;
  logic [15:0] read_timeout_next;
  logic [15:0] write_timeout_next;
  logic [15:0] init_timeout_next;

  // pclk side: transfer state
  logic        transfer_active;
  logic        ready_reg;
  logic        error_reg;
  logic [31:0] read_data_reg;
  logic        config_wait;
  logic        read_wait;
  logic        read_launched;

  // pclk side: handshake sources
  logic        config_request;
  logic        config_dirty;
  logic        hold_prefetch;
  logic [15:0] hold_read_timeout;
  logic [15:0] hold_write_timeout;
  logic [15:0] hold_init_timeout;
  logic        read_request;
  logic [3:0]  read_select;

  // core side
  logic                   config_request_core;
  logic                   config_seen;
  logic                   config_take;
  logic                   core_loaded;
  logic                   core_running;
  logic                   read_request_core;
  logic                   read_seen;
  logic                   read_take;
  logic                   read_answer;
  logic                   read_done;
  logic [3:0]             read_select_core;
  logic [31:0]            read_snapshot;
  logic [31:0]            snapshot_next;
  logic [COUNTERS-2:0]    event_reg;
  logic                   freeze_reg;
  logic                   freeze_previous;
  logic [COUNTERS-1:0]    counter_event;
  logic [31:0]            counter [COUNTERS];
  logic                   link_up_reg;
  logic                   aligned_reg;
  logic [6:0]             window_reg;

  mmb_sync u_config_ack_sync (
    .clk      (pclk),
    .async_in (config_seen),
    .sync_out (config_ack)
  );

  mmb_sync u_config_loaded_sync (
    .clk      (pclk),
    .async_in (core_loaded),
    .sync_out (config_loaded)
  );

  mmb_sync u_read_ack_sync (
    .clk      (pclk),
    .async_in (read_done),
    .sync_out (read_ack)
  );

  mmb_sync u_core_alive_sync (
    .clk      (pclk),
    .async_in (core_running),
    .sync_out (core_running_sync)
  );

  // address decode
  logic [3:0] word_index;
  logic       word_access;
  logic       select_id;
  logic       select_control;
  logic       select_read_timeout;
  logic       select_write_timeout;
  logic       select_init_timeout;
  logic       select_status;
  logic       select_counter;
  logic       select_config;
  logic       select_core;
  logic       access_error;

  assign word_index = apb_paddr[5:2];
  assign word_access = (apb_paddr[1:0] == 2'b00) && (apb_paddr[11:6] == 6'd0);
  assign select_id = word_access && (word_index == INDEX_ID);
  assign select_control = word_access && (word_index == INDEX_CONTROL);
  assign select_read_timeout = word_access && (word_index == INDEX_READ_TIMEOUT);
  assign select_write_timeout = word_access && (word_index == INDEX_WRITE_TIMEOUT);
  assign select_init_timeout = word_access && (word_index == INDEX_INIT_TIMEOUT);
  assign select_status = word_access && (word_index == INDEX_STATUS);
  assign select_counter = word_access && word_index[3];
  assign select_config = select_control || select_read_timeout || select_write_timeout || select_init_timeout;
  assign select_core = select_status || select_counter;
  assign access_error = !(select_id || select_config || select_core) || (apb_pwrite && !select_config);

  // transfer events
  logic transfer_start;
  logic transfer_done;
  logic config_write;
  logic read_core_start;

  assign transfer_start = apb_psel && !transfer_active;
  assign transfer_done = apb_psel && apb_penable && ready_reg;
  assign config_write = transfer_start && apb_pwrite && select_config;
  assign read_core_start = transfer_start && !apb_pwrite && select_core;

  // register write
  always_comb begin
    control_next = control_prefetch;
    read_timeout_next = read_timeout_value;
    write_timeout_next = write_timeout_value;
    init_timeout_next = init_timeout_value;
    if (config_write && select_control) begin
      control_next = apb_pwdata[0];
    end
    if (config_write && select_read_timeout) begin
      read_timeout_next = apb_pwdata[15:0];
    end
    if (config_write && select_write_timeout) begin
      write_timeout_next = apb_pwdata[15:0];
    end
    if (config_write && select_init_timeout) begin
      init_timeout_next = apb_pwdata[15:0];
    end
  end

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      control_prefetch <= CONTROL_RESET;
      read_timeout_value <= READ_TIMEOUT_RESET;
      write_timeout_value <= WRITE_TIMEOUT_RESET;
      init_timeout_value <= INIT_TIMEOUT_RESET;
    end else begin
      control_prefetch <= control_next;
      read_timeout_value <= read_timeout_next;
      write_timeout_value <= write_timeout_next;
      init_timeout_value <= init_timeout_next;
    end
  end

  // local read data
  logic [31:0] local_data;

  always_comb begin
    local_data = 32'd0;
    if (select_id) begin
      local_data = BLOCK_ID;
    end
    if (select_control) begin
      local_data = {31'd0, control_prefetch};
    end
    if (select_read_timeout) begin
      local_data = {16'd0, read_timeout_value};
    end
    if (select_write_timeout) begin
      local_data = {16'd0, write_timeout_value};
    end
    if (select_init_timeout) begin
      local_data = {16'd0, init_timeout_value};
    end
  end

  // configuration push
  // An APB reset can flip a request toggle while the core is still taking the
  // previous one. The core settles within a few of its cycles, well inside the
  // two pclk edges for which apb_rst_n stays low, so the first launch after the
  // reset sees a settled acknowledge.
  logic config_idle;
  logic config_launch;

  assign config_idle = (config_request == config_ack);
  assign config_launch = config_idle && (config_dirty || config_write || !config_loaded);

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      config_request <= 1'b0;
      config_dirty <= 1'b1;
    end else begin
      if (config_launch) begin
        config_request <= !config_request;
      end
      config_dirty <= (config_dirty || config_write) && !config_launch;
    end
  end

  always_ff @(posedge pclk) begin
    if (config_launch) begin
      hold_prefetch <= control_next;
      hold_read_timeout <= clamp_timeout(read_timeout_next);
      hold_write_timeout <= clamp_timeout(write_timeout_next);
      hold_init_timeout <= clamp_timeout(init_timeout_next);
    end
  end

  // core register read request
  logic read_idle;
  logic read_launch;

  assign read_idle = (read_request == read_ack);
  assign read_launch = read_idle && core_running_sync && (read_core_start || (read_wait && !read_launched));

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      read_request <= 1'b0;
    end else if (read_launch) begin
      read_request <= !read_request;
    end
  end

  always_ff @(posedge pclk) begin
    if (read_launch) begin
      read_select <= word_index;
    end
  end

  // transfer control
  always_ff @(posedge pclk) begin
    if (!apb_rst_n || !apb_psel || transfer_done) begin
      transfer_active <= 1'b0;
      ready_reg <= 1'b0;
      error_reg <= 1'b0;
      read_data_reg <= 32'd0;
      config_wait <= 1'b0;
      read_wait <= 1'b0;
      read_launched <= 1'b0;
    end else if (transfer_start) begin
      transfer_active <= 1'b1;
      if (access_error) begin
        ready_reg <= 1'b1;
        error_reg <= 1'b1;
      end else if (apb_pwrite) begin
        ready_reg <= !core_running_sync;
        config_wait <= core_running_sync;
      end else if (select_core) begin
        ready_reg <= !core_running_sync;
        read_wait <= core_running_sync;
        read_launched <= read_launch;
      end else begin
        ready_reg <= 1'b1;
        read_data_reg <= local_data;
      end
    end else if (config_wait) begin
      if ((!config_dirty && config_idle) || !core_running_sync) begin
        config_wait <= 1'b0;
        ready_reg <= 1'b1;
      end
    end else if (read_wait) begin
      if (read_launched && read_idle) begin
        read_wait <= 1'b0;
        read_launched <= 1'b0;
        ready_reg <= 1'b1;
        read_data_reg <= read_snapshot;
      end else if (!core_running_sync) begin
        read_wait <= 1'b0;
        read_launched <= 1'b0;
        ready_reg <= 1'b1;
      end else if (read_launch) begin
        read_launched <= 1'b1;
      end
    end
  end

  // APB outputs
  assign apb_pready = ready_reg && apb_rst_n;
  assign apb_pslverr = error_reg;
  assign apb_prdata = read_data_reg;

  // core running flag
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      core_running <= 1'b0;
    end else begin
      core_running <= 1'b1;
    end
  end

  // configuration capture
  mmb_sync u_config_request_sync (
    .clk      (clk_core),
    .async_in (config_request),
    .sync_out (config_request_core)
  );

  assign config_take = (config_request_core != config_seen);

  // The handshake toggles run through a core reset alone, since pclk is not
  // reset with the core and would take a cleared toggle for an acknowledge.
  // A request taken in reset loads nothing, and core_loaded low pushes it again.
  always_ff @(posedge clk_core) begin
    config_seen <= config_request_core;
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      core_loaded <= 1'b0;
      prefetch_enable <= CONTROL_RESET;
      read_timeout <= READ_TIMEOUT_RESET;
      write_timeout <= WRITE_TIMEOUT_RESET;
      init_timeout <= INIT_TIMEOUT_RESET;
    end else begin
      if (config_take) begin
        core_loaded <= 1'b1;
        prefetch_enable <= hold_prefetch;
        read_timeout <= hold_read_timeout;
        write_timeout <= hold_write_timeout;
        init_timeout <= hold_init_timeout;
      end
    end
  end

  // status and event registers
  assign counter_event[0] = event_reg[0];
  assign counter_event[1] = event_reg[1];
  assign counter_event[2] = event_reg[2];
  assign counter_event[3] = event_reg[3];
  assign counter_event[4] = freeze_reg && !freeze_previous;
  assign counter_event[5] = event_reg[4];
  assign counter_event[6] = event_reg[5];
  assign counter_event[7] = event_reg[6];

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      event_reg <= '0;
      freeze_reg <= 1'b0;
      freeze_previous <= 1'b0;
      link_up_reg <= 1'b0;
      aligned_reg <= 1'b0;
      window_reg <= 7'd0;
    end else begin
      event_reg <= {event_align_loss, event_dropped, event_prefetch, event_retry, event_crc_error, event_miss, event_hit};
      freeze_reg <= freeze;
      freeze_previous <= freeze_reg;
      link_up_reg <= link_up;
      aligned_reg <= aligned;
      window_reg <= window;
    end
  end

  // event counters
  always_ff @(posedge clk_core) begin
    for (int index = 0; index < COUNTERS; index++) begin
      if (!core_rst_n) begin
        counter[index] <= 32'd0;
      end else if (counter_event[index]) begin
        counter[index] <= counter[index] + 32'd1;
      end
    end
  end

  // register read answer
  mmb_sync u_read_request_sync (
    .clk      (clk_core),
    .async_in (read_request),
    .sync_out (read_request_core)
  );

  assign read_take = (read_request_core != read_seen);

  always_ff @(posedge clk_core) begin
    if (read_take) begin
      read_select_core <= read_select;
    end
  end

  always_comb begin
    snapshot_next = 32'd0;
    if (read_select_core == INDEX_STATUS) begin
      snapshot_next = {17'd0, window_reg, 5'd0, freeze_reg, aligned_reg, link_up_reg};
    end
    if (read_select_core[3]) begin
      snapshot_next = counter[read_select_core[2:0]];
    end
  end

  // The snapshot changes only with its done toggle, also in a core reset, where
  // the counters and status read zero. In reset read_done follows read_seen,
  // which changes nothing once they agree and settles them after power-up.
  always_ff @(posedge clk_core) begin
    read_seen <= read_request_core;
    read_answer <= read_take;
    if (read_answer || !core_rst_n) begin
      read_done <= read_seen;
    end
    if (read_answer) begin
      read_snapshot <= snapshot_next;
    end
  end

endmodule
