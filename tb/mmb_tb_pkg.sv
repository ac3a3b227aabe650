// Maia-MMB testbench shared state, transactions and flit helpers
package mmb_tb_pkg;

  import mmb_pkg::*;
  import mmb_ref_model::*;

  typedef logic [FLIT_BITS-1:0] flit_t;

  // run state
  longint unsigned cycle = 0;
  int              errors = 0;
  int              error_limit = 20;
  reference_model  model = new();
  memory_image     host_memory = new();

  // freeze check records, in core cycles
  longint          last_write_cycle[line_t];
  longint          answer_complete_cycle[line_t];
  longint          core_assert_cycle = -1;
  longint          core_release_cycle = 0;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL at %0t ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors >= error_limit) begin
      $display("BENCH FAIL: %0d errors, stopping", errors);
      $finish;
    end
  endfunction

  function automatic void note(input string message);
    $display("[%0t ns] %s", $realtime, message);
  endfunction

  // AXI transaction of the master
  class axi_transaction;
    int       serial;
    bit       write;
    request_t request;
    beat_t    data[$];
    strb_t    strb[$];
    int       delay;
    longint   not_before;
    int       w_sent;
    bit       accepted;
    longint   accept_cycle;
    bit       done;
    longint   done_cycle;
    longint   first_beat_cycle;
    bit       lost;

    function new();
      delay = 0;
      not_before = 0;
      w_sent = 0;
      accepted = 1'b0;
      done = 1'b0;
      lost = 1'b0;
      first_beat_cycle = -1;
    endfunction

    function bit legal();
      return burst_legal(request);
    endfunction

    function line_t line();
      return line_of(request.addr);
    endfunction

    function bit finished();
      return done || lost;
    endfunction
  endclass

  // flits
  function automatic flit_t make_flit(input logic [3:0] kind,
                                      input logic [5:0] tag,
                                      input logic [1:0] generation,
                                      input logic [1:0] beat,
                                      input logic [15:0] mask,
                                      input line_t line,
                                      input logic [7:0] sequence_number,
                                      input logic [6:0] window,
                                      input beat_t data);
    flit_t flit;
    flit = '0;
    flit[127:0] = data;
    flit[HDR_TYPE_LO +: 4] = kind;
    flit[HDR_TAG_LO +: 6] = tag;
    flit[HDR_GEN_LO +: 2] = generation;
    flit[HDR_BEAT_LO +: 2] = beat;
    flit[HDR_MASK_LO +: 16] = mask;
    flit[HDR_LINE_LO +: LINE_BITS] = line;
    flit[HDR_SEQ_LO +: 8] = sequence_number;
    flit[HDR_WINDOW_LO +: 7] = window;
    flit[CRC_LO +: 32] = crc32_body(flit[FLIT_BODY_BITS-1:0]);
    return flit;
  endfunction

  function automatic logic [3:0] flit_kind(input flit_t flit);
    return flit[HDR_TYPE_LO +: 4];
  endfunction

  function automatic logic [5:0] flit_tag(input flit_t flit);
    return flit[HDR_TAG_LO +: 6];
  endfunction

  function automatic logic [1:0] flit_generation(input flit_t flit);
    return flit[HDR_GEN_LO +: 2];
  endfunction

  function automatic logic [1:0] flit_beat(input flit_t flit);
    return flit[HDR_BEAT_LO +: 2];
  endfunction

  function automatic logic [15:0] flit_mask(input flit_t flit);
    return flit[HDR_MASK_LO +: 16];
  endfunction

  function automatic line_t flit_line(input flit_t flit);
    return flit[HDR_LINE_LO +: LINE_BITS];
  endfunction

  function automatic logic [7:0] flit_sequence(input flit_t flit);
    return flit[HDR_SEQ_LO +: 8];
  endfunction

  function automatic logic [6:0] flit_window(input flit_t flit);
    return flit[HDR_WINDOW_LO +: 7];
  endfunction

  function automatic bit flit_crc_good(input flit_t flit);
    return flit[CRC_LO +: 32] == crc32_body(flit[FLIT_BODY_BITS-1:0]);
  endfunction

  // addresses
  function automatic addr_t line_address(input line_t line, input int beat);
    return {line, 2'(beat), 4'd0};
  endfunction

  function automatic line_t make_line(input int set, input int tag);
    return {24'(tag), 6'(set)};
  endfunction

  function automatic beat_t random_beat();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

endpackage
