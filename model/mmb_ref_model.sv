// Maia-MMB transaction-level reference model
package mmb_ref_model;

  import mmb_pkg::*;

  typedef logic [LINE_BITS-1:0] line_t;
  typedef logic [BEAT_BITS-1:0] beat_t;
  typedef logic [STRB_BITS-1:0] strb_t;
  typedef logic [ADDR_BITS-1:0] addr_t;
  typedef int beat_list_t[$];

  localparam logic [1:0] BURST_FIXED = 2'd0;
  localparam logic [1:0] BURST_INCR = 2'd1;
  localparam logic [1:0] BURST_WRAP = 2'd2;
  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  // AXI request at its address handshake
  typedef struct packed {
    logic [ID_BITS-1:0] id;
    addr_t              addr;
    logic [7:0]         len;
    logic [2:0]         size;
    logic [1:0]         burst;
  } request_t;

  // host initial content
  function automatic logic [31:0] mix32(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic beat_t initial_beat(input line_t line, input logic [1:0] beat);
    beat_t data;
    logic [31:0] upper;
    upper = mix32({30'd0, line[LINE_BITS-1:LINE_BITS-2]} + 32'h5BD1_E995);
    for (int word = 0; word < 4; word++) begin
      data[32*word +: 32] = mix32({line[LINE_BITS-3:0], beat, 2'(word)} ^ upper);
    end
    return data;
  endfunction

  function automatic line_t line_of(input addr_t addr);
    return addr[ADDR_BITS-1:6];
  endfunction

  // burst rules
  function automatic bit burst_legal(input request_t request);
    int start;
    start = int'(request.addr[5:4]);
    if (request.size != 3'd4) begin
      return 1'b0;
    end
    if (request.burst == BURST_INCR) begin
      return request.len <= 8'd3 && start + int'(request.len) <= 3;
    end
    if (request.burst == BURST_WRAP) begin
      return request.len == 8'd1 || request.len == 8'd3;
    end
    return 1'b0;
  endfunction

  function automatic beat_list_t burst_beats(input request_t request);
    beat_list_t beats;
    int start;
    int count;
    int base;
    start = int'(request.addr[5:4]);
    count = int'(request.len) + 1;
    if (request.burst == BURST_WRAP) begin
      base = (start / count) * count;
      for (int k = 0; k < count; k++) begin
        beats.push_back(base + (start - base + k) % count);
      end
    end else begin
      for (int k = 0; k < count; k++) begin
        beats.push_back(start + k);
      end
    end
    return beats;
  endfunction

  // sparse image of host memory
  class memory_image;
    beat_t beats[logic [LINE_BITS+1:0]];

    function beat_t read(input line_t line, input logic [1:0] beat);
      if (beats.exists({line, beat})) begin
        return beats[{line, beat}];
      end
      return initial_beat(line, beat);
    endfunction

    function void write(input line_t line, input logic [1:0] beat, input beat_t data, input strb_t strb);
      beat_t value;
      value = read(line, beat);
      for (int b = 0; b < STRB_BITS; b++) begin
        if (strb[b]) begin
          value[8*b +: 8] = data[8*b +: 8];
        end
      end
      beats[{line, beat}] = value;
    endfunction

    function void copy_from(input memory_image other);
      beats = other.beats;
    endfunction
  endclass

  // one accepted read
  class read_entry;
    int          serial;
    request_t    request;
    bit          legal;
    line_t       line;
    int          beats[$];
    beat_t       expected[$];
    int          returned;
    int          alternative_position[$];
    beat_t       alternative_data[$];
    strb_t       alternative_strb[$];
  endclass

  // one accepted write
  class write_entry;
    int       serial;
    request_t request;
    bit       legal;
  endclass

  class reference_model;
    memory_image image;
    read_entry   reads[IDS][$];
    write_entry  writes[IDS][$];
    read_entry   open_burst;
    int          completed_serial;
    int          beat_serial;

    function new();
      image = new();
      open_burst = null;
    endfunction

    function void accept_read(input int serial, input request_t request);
      read_entry entry;
      entry = new();
      entry.serial = serial;
      entry.request = request;
      entry.legal = burst_legal(request);
      entry.line = line_of(request.addr);
      entry.returned = 0;
      if (entry.legal) begin
        entry.beats = burst_beats(request);
        foreach (entry.beats[k]) begin
          entry.expected.push_back(image.read(entry.line, 2'(entry.beats[k])));
        end
      end
      reads[request.id].push_back(entry);
    endfunction

    // A write taken while a read of its line is open adds its bytes to that
    // read as allowed values, because the order of the two is free.
    function void accept_write(input int serial, input request_t request, input beat_t data[$], input strb_t strb[$]);
      write_entry entry;
      beat_list_t beats;
      line_t line;
      entry = new();
      entry.serial = serial;
      entry.request = request;
      entry.legal = burst_legal(request);
      writes[request.id].push_back(entry);
      if (!entry.legal) begin
        return;
      end
      beats = burst_beats(request);
      line = line_of(request.addr);
      foreach (beats[k]) begin
        image.write(line, 2'(beats[k]), data[k], strb[k]);
        for (int id = 0; id < IDS; id++) begin
          foreach (reads[id][r]) begin
            if (reads[id][r].legal && reads[id][r].line == line) begin
              foreach (reads[id][r].beats[p]) begin
                if (reads[id][r].beats[p] == beats[k] && p >= reads[id][r].returned) begin
                  reads[id][r].alternative_position.push_back(p);
                  reads[id][r].alternative_data.push_back(data[k]);
                  reads[id][r].alternative_strb.push_back(strb[k]);
                end
              end
            end
          end
        end
      end
    endfunction

    // R beat; returns an error text or "", sets completed_serial on the last beat
    function string check_read_beat(input logic [ID_BITS-1:0] id, input beat_t data, input logic [1:0] resp, input logic last);
      read_entry entry;
      int position;
      bit byte_ok;
      string message;
      message = "";
      completed_serial = -1;
      beat_serial = -1;
      if (open_burst != null && open_burst.request.id != id) begin
        return $sformatf("R beat of ID %0d inside the burst of ID %0d (read %0d)", id, open_burst.request.id, open_burst.serial);
      end
      if (reads[id].size() == 0) begin
        return $sformatf("R beat of ID %0d with no read outstanding on that ID", id);
      end
      entry = reads[id][0];
      beat_serial = entry.serial;
      position = entry.returned;
      if (!entry.legal) begin
        if (resp != RESP_SLVERR) begin
          return $sformatf("read %0d (illegal burst) beat %0d resp %0d, SLVERR expected", entry.serial, position, resp);
        end
        if (data != '0) begin
          return $sformatf("read %0d (illegal burst) beat %0d data %h, zero expected", entry.serial, position, data);
        end
      end else begin
        if (resp != RESP_OKAY) begin
          return $sformatf("read %0d line %h beat %0d resp %0d, OKAY expected", entry.serial, entry.line, position, resp);
        end
        for (int b = 0; b < STRB_BITS; b++) begin
          byte_ok = data[8*b +: 8] == entry.expected[position][8*b +: 8];
          foreach (entry.alternative_position[a]) begin
            if (entry.alternative_position[a] == position && entry.alternative_strb[a][b]
                && entry.alternative_data[a][8*b +: 8] == data[8*b +: 8]) begin
              byte_ok = 1'b1;
            end
          end
          if (!byte_ok) begin
            message = $sformatf("read %0d ID %0d line %h beat index %0d byte %0d: got %h expected %h (data %h expected %h)",
                                entry.serial, id, entry.line, entry.beats[position], b, data[8*b +: 8],
                                entry.expected[position][8*b +: 8], data, entry.expected[position]);
            break;
          end
        end
      end
      if (last != (position == int'(entry.request.len))) begin
        return $sformatf("read %0d beat %0d of %0d: RLAST %0d", entry.serial, position, int'(entry.request.len) + 1, last);
      end

      // a beat with wrong data still counts, so that later beats line up
      entry.returned = position + 1;
      if (last) begin
        void'(reads[id].pop_front());
        open_burst = null;
        completed_serial = entry.serial;
      end else begin
        open_burst = entry;
      end
      return message;
    endfunction

    // B response; returns an error text or "", sets completed_serial
    function string check_write_response(input logic [ID_BITS-1:0] id, input logic [1:0] resp);
      write_entry entry;
      completed_serial = -1;
      if (writes[id].size() == 0) begin
        return $sformatf("B response of ID %0d with no write outstanding on that ID", id);
      end
      entry = writes[id].pop_front();
      completed_serial = entry.serial;
      if (entry.legal && resp != RESP_OKAY) begin
        return $sformatf("write %0d ID %0d resp %0d, OKAY expected", entry.serial, id, resp);
      end
      if (!entry.legal && resp != RESP_SLVERR) begin
        return $sformatf("write %0d ID %0d (illegal burst) resp %0d, SLVERR expected", entry.serial, id, resp);
      end
      return "";
    endfunction

    // core reset: open requests are lost and the image becomes the host's
    function void core_reset(input memory_image host);
      for (int id = 0; id < IDS; id++) begin
        reads[id].delete();
        writes[id].delete();
      end
      open_burst = null;
      image.copy_from(host);
    endfunction

    function int open_reads();
      int count;
      count = 0;
      for (int id = 0; id < IDS; id++) begin
        count += reads[id].size();
      end
      return count;
    endfunction

    function int open_writes();
      int count;
      count = 0;
      for (int id = 0; id < IDS; id++) begin
        count += writes[id].size();
      end
      return count;
    endfunction
  endclass

endpackage
