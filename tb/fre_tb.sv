`timescale 1ns / 1ps

module fre_tb;
  import fre_tb_pkg::*;

  // case file commands
  typedef enum int {
    CMD_FRAG, CMD_GAP, CMD_PACE, CMD_HOLD, CMD_WRITE, CMD_READ, CMD_DRAIN, CMD_WAIT, CMD_LOOP, CMD_END,
    CMD_WINDOW, CMD_MEASURE, CMD_SPAN, CMD_RESET, CMD_SECTION, CMD_SWEEP, CMD_FINISH, CMD_READOUT, CMD_CUT, CMD_STRAY,
    CMD_BESIDE, CMD_CLEARED
  } command_kind_t;

  typedef struct packed {
    logic [7:0]  kind;
    logic [47:0] key;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
    logic [31:0] e;
    logic [31:0] f;
    logic [31:0] g;
    logic [31:0] h;
  } command_t;

  localparam realtime REG_PERIOD = 10.0;
  localparam realtime REG_PHASE = 3.3;
  localparam int READY_CYCLES = 12;

  // reg_ack rises at a reg_clk edge and is sampled half a period later, so an acknowledge that the
  // specification allows up to 25 ns after rst_n falls is seen at most 30 ns after it
  localparam realtime ACK_SEEN_AFTER_RESET = 25.0 + REG_PERIOD / 2.0;

  realtime period = 1.176;
  logic clk = 0;
  logic reg_clk = 0;
  logic rst_n = 0;
  logic reg_rst_n = 0;

  logic         in_valid = 0;
  logic         in_ready;
  logic [255:0] in_data = '0;
  logic         in_first = 0;
  logic         in_last = 0;
  logic         in_hdr = 0;
  logic [5:0]   in_bytes = '0;
  logic [47:0]  in_key = '0;
  logic [5:0]   in_class = '0;
  logic [12:0]  in_offset = '0;
  logic [13:0]  in_length = '0;
  logic         in_more = 0;
  logic         in_ipv6 = 0;
  logic [7:0]   in_next_hdr = '0;
  logic         out_valid;
  logic         out_ready;
  logic [255:0] out_data;
  logic         out_first;
  logic         out_last;
  logic         out_hdr;
  logic [5:0]   out_bytes;
  logic [5:0]   out_class;
  logic         reg_req;
  logic         reg_ack;
  logic         reg_write;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;
  logic         scan_en = 0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  fre dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_data     (in_data),
    .in_first    (in_first),
    .in_last     (in_last),
    .in_hdr      (in_hdr),
    .in_bytes    (in_bytes),
    .in_key      (in_key),
    .in_class    (in_class),
    .in_offset   (in_offset),
    .in_length   (in_length),
    .in_more     (in_more),
    .in_ipv6     (in_ipv6),
    .in_next_hdr (in_next_hdr),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .out_first   (out_first),
    .out_last    (out_last),
    .out_hdr     (out_hdr),
    .out_bytes   (out_bytes),
    .out_class   (out_class),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (reg_req),
    .reg_ack     (reg_ack),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  longint cycle = 0;
  bit core_checking = 0;
  bit reg_checking = 0;
  bit core_blocked = 0;

  fre_tb_reg_master u_master (
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .checking     (reg_checking),
    .core_blocked (core_blocked)
  );

  fre_tb_monitor u_monitor (
    .clk       (clk),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .out_first (out_first),
    .out_last  (out_last),
    .out_hdr   (out_hdr),
    .out_bytes (out_bytes),
    .out_class (out_class),
    .checking  (core_checking),
    .in_ready  (in_ready),
    .rst_n     (rst_n),
    .cycle     (cycle)
  );

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period));
    forever begin
      #(period / 2.0) clk = ~clk;
    end
  end

  initial begin
    #(REG_PHASE);
    forever begin
      #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // case file
  command_t commands[$];
  bit word_header[$];
  int word_bytes[$];
  int word_idle[$];
  logic [255:0] word_data[$];
  string test = "";
  string names[$];
  longint limit = 200000;
  realtime start_ns = 100.0;

  task automatic load(input string path);
    int file;
    string line;
    string op;
    string which;
    string roles;
    command_t command;
    logic [255:0] data;
    logic [47:0] key;
    int field[7];
    longint number;
    file = $fopen(path, "r");
    if (file == 0)
      fail($sformatf("cannot read %s", path));
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      op = "";
      void'($sscanf(line, "%s", op));
      command = '0;
      key = '0;
      data = '0;
      which = "";
      foreach (field[index])
        field[index] = 0;
      case (op)
        "frag": begin
          void'($sscanf(line, "%s %h %d %d %d %d %d %h %d", op, key, field[0], field[1], field[2], field[3], field[4],
                        field[5], field[6]));
          command.kind = CMD_FRAG;
          command.h = word_data.size();
        end
        "w": begin
          void'($sscanf(line, "%s %d %d %d %h", op, field[0], field[1], field[2], data));
          word_header.push_back(field[0] != 0);
          word_bytes.push_back(field[1]);
          word_idle.push_back(field[2]);
          word_data.push_back(data);
        end
        "read", "write": begin
          void'($sscanf(line, "%s %h %h %h", op, field[0], field[1], field[2]));
          command.kind = (op == "read") ? CMD_READ : CMD_WRITE;
        end
        "beside": begin
          void'($sscanf(line, "%s %h %d %h %h %h", op, field[0], field[1], field[2], field[3], field[4]));
          command.kind = CMD_BESIDE;
        end
        "cleared": begin
          void'($sscanf(line, "%s %h", op, field[0]));
          command.kind = CMD_CLEARED;
        end
        "gap", "hold", "drain", "wait", "span", "pace": begin
          void'($sscanf(line, "%s %d %d", op, field[0], field[1]));
          command.kind = (op == "gap") ? CMD_GAP : (op == "hold") ? CMD_HOLD : (op == "drain") ? CMD_DRAIN :
                         (op == "wait") ? CMD_WAIT : (op == "span") ? CMD_SPAN : CMD_PACE;
        end
        "loop": begin
          void'($sscanf(line, "%s %d %h", op, field[0], key));
          command.kind = CMD_LOOP;
        end
        "window", "measure", "readout": begin
          roles = "-";
          if (op == "readout")
            void'($sscanf(line, "%s %s %d %d %d %s", op, which, field[0], field[1], field[2], roles));
          else
            void'($sscanf(line, "%s %s %d %d %d %d %d %s", op, which, field[0], field[1], field[2], field[3], field[4], roles));
          command.kind = (op == "window") ? CMD_WINDOW : (op == "measure") ? CMD_MEASURE : CMD_READOUT;
          names.push_back(which);
          field[6] = names.size() - 1;
          for (int index = 0; index < roles.len(); index++)
            field[5] |= (roles[index] == "i") ? 1 : (roles[index] == "o") ? 2 : (roles[index] == "f") ? 4 : 0;
        end
        "cut": begin
          void'($sscanf(line, "%s %d %d", op, field[0], field[1]));
          command.kind = CMD_CUT;
        end
        "stray": begin
          void'($sscanf(line, "%s %d %d", op, field[6], field[0]));
          command.kind = CMD_STRAY;
          command.h = word_data.size();
        end
        "reset": begin
          void'($sscanf(line, "%s %s %d %d", op, which, field[1], field[2]));
          command.kind = CMD_RESET;
          field[0] = (which == "core") ? 0 : (which == "reg") ? 1 : 2;
        end
        "end": command.kind = CMD_END;
        "section": command.kind = CMD_SECTION;
        "sweep": command.kind = CMD_SWEEP;
        "finish": command.kind = CMD_FINISH;
        "limit": begin
          void'($sscanf(line, "%s %d", op, number));
          limit = number;
        end
        "start": begin
          void'($sscanf(line, "%s %d", op, number));
          start_ns = realtime'(number);
        end
        default: ;
      endcase
      if (op inside {"frag", "read", "write", "gap", "hold", "drain", "wait", "span", "pace", "loop", "window", "measure",
                     "reset", "end", "section", "sweep", "finish", "readout", "cut", "stray", "beside", "cleared"}) begin
        command.key = key;
        command.a = field[0];
        command.b = field[1];
        command.c = field[2];
        command.d = field[3];
        command.e = field[4];
        command.f = field[5];
        command.g = field[6];
        commands.push_back(command);
      end
    end
    $fclose(file);
  endtask

  // driver state
  int in_idle_percent = 0;
  int unsigned random_state = 1;
  int span_limit = 0;
  longint span_longest = 0;
  longint first_seen[logic [47:0]];
  longint fragments_in = 0;
  longint words_in = 0;
  longint last_word_in = 0;
  bit core_reset_seen = 0;
  int section = 0;
  int pc = 0;
  string measure_name = "";
  bit trace = 0;
  int cut_words = 0;
  int cut_length = 0;

  // rate windows and figures
  int windows_open = 0;
  int readouts_open = 0;
  longint readout_fragments[$];
  longint readout_words[$];
  longint figure_in = -1;
  longint figure_out = -1;
  longint figure_fragments = -1;
  string figure_in_phase = "";
  string figure_out_phase = "";
  string figure_fragments_phase = "";
  string misses[$];

  function automatic int unsigned draw();
    random_state = next_random(random_state);
    return random_state;
  endfunction

  task automatic idle_cycles(input int count);
    in_valid = 0;
    repeat (count) begin
      @(negedge clk);
      if (core_reset_seen)
        return;
    end
  endtask

  // the fragment's words with index from to to - 1 (word 0 carries in_first and the descriptor)
  task automatic send_words(input command_t command, input logic [47:0] key_offset, input int from, input int to,
                           input bit tail = 1);
    int first;
    int count;
    logic [47:0] key;
    first = command.h;
    count = command.g;
    key = command.key + key_offset;
    for (int index = from; index < to; index++) begin
      idle_cycles(word_idle[first + index]);
      while (in_idle_percent > 0 && draw() % 100 < in_idle_percent)
        idle_cycles(1);
      if (core_reset_seen)
        return;
      in_valid = 1;
      in_first = index == 0;
      in_last = tail && index == count - 1;
      in_hdr = word_header[first + index];
      in_bytes = 6'(word_bytes[first + index]);
      in_data = word_data[first + index];
      if (index == 0) begin
        in_key = key;
        in_class = 6'(command.a);
        in_offset = 13'(command.b);
        in_length = 14'(command.c);
        in_more = command.d[0];
        in_ipv6 = command.e[0];
        in_next_hdr = 8'(command.f);
      end else begin
        // later words carry a descriptor that the block must ignore
        in_key = {draw(), draw()};
        in_class = 6'(draw());
        in_offset = 13'(draw());
        in_length = 14'(draw());
        in_more = draw() % 2;
        in_ipv6 = draw() % 2;
        in_next_hdr = 8'(draw());
      end
      forever begin
        if (in_ready === 1'b1)
          break;
        @(negedge clk);
        if (core_reset_seen)
          return;
      end
      words_in++;
      last_word_in = cycle;
      if (readouts_open > 0)
        readout_words.push_back(cycle);
      if (index == 0) begin
        if (trace)
          $display("trace: fragment %012h offset %0d accepted at cycle %0d", key, command.b, cycle);
        fragments_in++;
        if (readouts_open > 0)
          readout_fragments.push_back(cycle);
        if (span_limit > 0) begin
          if (!first_seen.exists(key))
            first_seen[key] = cycle;
          if (cycle - first_seen[key] > span_longest)
            span_longest = cycle - first_seen[key];
          if (cycle - first_seen[key] > span_limit)
            fail($sformatf("key %012h: fragments %0d cycles apart, over the %0d that the case relies on",
                           key, cycle - first_seen[key], span_limit));
        end
      end
      @(negedge clk);
      in_valid = 0;
    end
  endtask

  task automatic send_fragment(input command_t command, input logic [47:0] key_offset);
    if (cut_words == 0) begin
      send_words(command, key_offset, 0, command.g);
      return;
    end

    // core reset after the first words, then the rest without in_first
    send_words(command, key_offset, 0, cut_words);
    pulse_reset(0, realtime'(cut_length));
    @(negedge clk);
    core_reset_seen = 0;
    send_words(command, key_offset, cut_words, command.g);
    $display("cut: core reset after word %0d of %0d of a fragment at cycle %0d, its rest sent after the reset",
             cut_words, command.g, cycle);
    cut_words = 0;
  endtask

  // words without in_first between fragments, the last with in_last where asked
  task automatic send_stray(input command_t command);
    command_t words;
    words = command;
    words.h = command.h - 1;
    words.g = command.g + 1;
    send_words(words, '0, 1, words.g, command.a[0]);
  endtask

  // an access beside the traffic, and the fragments taken at its request and its acknowledge
  bit beside_busy = 0;
  longint beside_from = 0;
  longint beside_to = 0;

  task automatic register_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                 output logic [31:0] result, input bit beside = 0);
    bit done;
    done = 0;
    if (!beside)
      wait (!beside_busy);
    while (!done) begin
      u_master.access(write, address, data, result, done);
      if (!done)
        wait (reg_rst_n === 1'b1);
    end
  endtask

  // a read must give a value from LOW to HIGH; a write is checked later by a cleared command
  task automatic beside_access(input command_t command);
    logic [31:0] value;
    beside_from = fragments_in;
    register_access(command.b[0], command.a[11:0], command.c, value, 1);
    beside_to = fragments_in;
    beside_busy = 0;
    if (command.b[0]) begin
      $display("beside: write 0x%08h to 0x%03h while fragments %0d to %0d were taken", command.c, command.a[11:0],
               beside_from, beside_to);
    end else begin
      $display("beside: read 0x%03h gave %0d while fragments %0d to %0d were taken", command.a[11:0], value,
               beside_from, beside_to);
      if (value < command.d || value > command.e)
        fail($sformatf("register 0x%03h read %0d beside the traffic, expected %0d to %0d (cycle %0d)", command.a[11:0],
                       value, command.d, command.e, cycle));
    end
  endtask

  task automatic drain(input int count);
    int quiet;
    longint since;
    since = cycle;
    while (u_monitor.section_received < count) begin
      @(negedge clk);
      if (core_reset_seen)
        return;
      if (cycle - since > 100000)
        fail($sformatf("drain: %0d datagrams expected in section %0d, %0d received after %0d cycles, %s",
                       count, section, u_monitor.section_received, cycle - since, u_monitor.pending()));
    end
    quiet = 0;
    while (quiet < 64) begin
      @(negedge clk);
      if (core_reset_seen)
        return;
      quiet = (out_valid === 1'b1) ? 0 : quiet + 1;
    end
  endtask

  function automatic void lower(inout longint figure, inout string phase, input longint rate, input string name);
    if (figure < 0 || rate < figure) begin
      figure = rate;
      phase = name;
    end
  endfunction

  // roles: 1 in_words, 2 out_words, 4 fragments figure
  task automatic rate_window(input int name_index, input int skip, input int length, input int minimum_in,
                             input int minimum_out, input int minimum_fragments, input int roles);
    longint fragments_start;
    longint in_start;
    longint out_start;
    longint fragments_rate;
    longint in_rate;
    longint out_rate;
    string name;
    name = names[name_index];
    repeat (skip) @(negedge clk);
    fragments_start = fragments_in;
    in_start = words_in;
    out_start = u_monitor.words_out;
    repeat (length) @(negedge clk);
    fragments_rate = (fragments_in - fragments_start) * 1000 / length;
    in_rate = (words_in - in_start) * 1000 / length;
    out_rate = (u_monitor.words_out - out_start) * 1000 / length;
    windows_open--;
    $display("rate %s: %0d fragments, %0d words in, %0d words out per 1000 cycles (at least %0d, %0d, %0d)",
             name, fragments_rate, in_rate, out_rate, minimum_fragments, minimum_in, minimum_out);
    if (roles[0])
      lower(figure_in, figure_in_phase, in_rate, name);
    if (roles[1])
      lower(figure_out, figure_out_phase, out_rate, name);
    if (roles[2])
      lower(figure_fragments, figure_fragments_phase, fragments_rate, name);

    // a miss is reported at the end, so that every phase and figure is printed
    if (in_rate < minimum_in)
      misses.push_back($sformatf("%s %0d words in under %0d", name, in_rate, minimum_in));
    if (out_rate < minimum_out)
      misses.push_back($sformatf("%s %0d words out under %0d", name, out_rate, minimum_out));
    if (fragments_rate < minimum_fragments)
      misses.push_back($sformatf("%s %0d fragments under %0d", name, fragments_rate, minimum_fragments));
  endtask

  // the next datagram's readout: words out and in over it, and fragments taken in its first even number of cycles
  task automatic readout_window(input int name_index, input int minimum_fragments, input int minimum_out,
                                input int minimum_in, input int roles);
    int starts;
    longint done;
    longint first;
    longint last;
    longint span;
    longint even;
    longint words;
    longint fragments;
    longint arrived;
    longint fragments_rate;
    longint out_rate;
    longint in_rate;
    string name;
    name = names[name_index];
    starts = u_monitor.datagram_starts;
    wait (u_monitor.datagram_starts > starts);
    first = u_monitor.start_cycle;
    done = u_monitor.datagrams_out;
    wait (u_monitor.datagrams_out > done);
    last = u_monitor.end_cycle;
    words = u_monitor.end_words;
    span = last - first + 1;
    even = span - span % 2;
    fragments = 0;
    foreach (readout_fragments[index])
      fragments += (readout_fragments[index] >= first && readout_fragments[index] < first + even);
    arrived = 0;
    foreach (readout_words[index])
      arrived += (readout_words[index] >= first && readout_words[index] <= last);
    readouts_open--;
    if (readouts_open == 0) begin
      readout_fragments.delete();
      readout_words.delete();
    end
    fragments_rate = fragments * 1000 / even;
    out_rate = words * 1000 / span;
    in_rate = arrived * 1000 / span;
    $display("readout %s: %0d words out in %0d cycles from cycle %0d (%0d per 1000 cycles), %0d words in (%0d per 1000 cycles), %0d fragments in the first %0d (%0d per 1000 cycles)",
             name, words, span, first, out_rate, arrived, in_rate, fragments, even, fragments_rate);
    if (roles[0])
      lower(figure_in, figure_in_phase, in_rate, name);
    if (roles[1])
      lower(figure_out, figure_out_phase, out_rate, name);
    if (in_rate < minimum_in)
      misses.push_back($sformatf("readout %s %0d words in under %0d", name, in_rate, minimum_in));
    if (fragments_rate < minimum_fragments)
      misses.push_back($sformatf("readout %s %0d fragments under %0d", name, fragments_rate, minimum_fragments));
    if (out_rate < minimum_out)
      misses.push_back($sformatf("readout %s %0d words out under %0d", name, out_rate, minimum_out));
  endtask

  task automatic report_figures();
    if (figure_in >= 0) begin
      $display("FIGURE in_words_per_kcycle %0d", figure_in);
      $display("lowest in_words_per_kcycle: phase %s", figure_in_phase);
    end
    if (figure_out >= 0) begin
      $display("FIGURE out_words_per_kcycle %0d", figure_out);
      $display("lowest out_words_per_kcycle: phase %s", figure_out_phase);
    end
    if (figure_fragments >= 0) begin
      $display("FIGURE fragments_per_kcycle %0d", figure_fragments);
      $display("lowest fragments_per_kcycle: phase %s", figure_fragments_phase);
    end
  endtask

  // resets
  realtime core_fall = 0;
  realtime core_rise = 0;
  bit core_quiet = 0;

  task automatic assert_core();
    rst_n = 0;
    core_fall = $realtime;
    core_reset_seen = 1;
    fork
      begin
        repeat (3) @(posedge clk);
        if (!rst_n) begin
          core_quiet = 1;
          u_monitor.cut_to(section + 1);
        end
      end
      begin
        #(ACK_SEEN_AFTER_RESET);
        if (!rst_n)
          core_blocked = 1;
      end
    join_none
  endtask

  task automatic release_core();
    rst_n = 1;
    core_rise = $realtime;
    core_quiet = 0;
    fork
      begin
        repeat (3) @(posedge clk);
        if (rst_n)
          core_blocked = 0;
      end
      begin
        bit seen;
        seen = 0;
        repeat (READY_CYCLES) begin
          @(negedge clk);
          seen |= in_ready === 1'b1;
        end
        if (!seen && rst_n)
          fail($sformatf("in_ready did not rise within %0d cycles after the core reset ended", READY_CYCLES));
      end
    join_none
  endtask

  // core quiet while in reset
  always @(negedge clk) begin
    if (core_quiet && (in_ready !== 1'b0 || out_valid !== 1'b0))
      fail($sformatf("in_ready %b or out_valid %b is not low while the core is in reset", in_ready, out_valid));
  end

  string reset_names[3] = '{"core", "reg", "both"};

  // which: 0 core, 1 register port, 2 both
  task automatic pulse_reset(input int which, input realtime length);
    if (which != 1)
      assert_core();
    if (which != 0)
      reg_rst_n = 0;
    #(length);
    if (which != 1)
      release_core();
    if (which != 0)
      reg_rst_n = 1;
  endtask

  // a reset beside the traffic, then an access in the first reg_clk cycle after it
  task automatic reset_in_traffic(input int which, input int length, input int after);
    logic [31:0] value;
    repeat (after) @(negedge clk);
    #((draw() % 1000) * 0.001);
    pulse_reset(which, realtime'(length));
    @(negedge reg_clk);
    register_access(0, REG_ID, 0, value);
    if (value !== BLOCK_ID)
      fail($sformatf("ID read 0x%08h in the first access after a reset, expected 0x%08h", value, BLOCK_ID));
    if (which != 1) begin
      register_access(0, REG_CONTROL, 0, value);
      if (value !== CONTROL_RESET)
        fail($sformatf("CONTROL read 0x%08h after the core reset, expected its reset value 0x%08h", value, CONTROL_RESET));
    end
    $display("reset %s of %0d ns at cycle %0d passed its checks", reset_names[which], length, cycle);
  endtask

  // each reset at its minimum length, started in each cycle of a register transfer
  localparam int SWEEP_CORE_CYCLES = 96;
  localparam int SWEEP_REG_CYCLES = 12;
  localparam realtime MINIMUM_RESET = 40.0;

  task automatic sweep_trial(input int which, input int offset, input bit write);
    logic [31:0] previous;
    logic [31:0] value;
    logic [31:0] result;
    logic [31:0] read_back;
    bit done;
    realtime fall;
    realtime acknowledged;
    int requests_before;
    previous = 1 + draw() % 500;
    if (previous == CAP_RESET)
      previous++;
    value = 1 + draw() % 500;
    if (value == CAP_RESET || value == previous)
      value = (value + 7) % 500 + 1;
    if (value == CAP_RESET)
      value++;
    register_access(1, REG_CAP, previous, result);
    requests_before = u_master.requests;
    done = 0;
    fall = 0;
    fork
      u_master.access(write, REG_CAP, value, result, done);
      begin
        wait (u_master.requests > requests_before);
        if (which == 0)
          repeat (offset) @(posedge clk);
        else
          repeat (offset) @(posedge reg_clk);
        #((draw() % 1000) * 0.001);
        fall = $realtime;
        pulse_reset(which, MINIMUM_RESET);
      end
    join
    acknowledged = u_master.acknowledge_time;
    if (which == 0)
      sweep_outcomes[!done ? 3 : acknowledged < fall ? 0 : acknowledged <= fall + ACK_SEEN_AFTER_RESET ? 1 : 2]++;
    else
      sweep_outcomes[done ? 4 : 5]++;

    // the access in the first cycle after the reset
    @(negedge reg_clk);
    register_access(0, REG_CAP, 0, read_back);

    if (which == 0) begin
      if (!done)
        fail($sformatf("sweep: a request met a core reset at offset %0d and was never acknowledged", offset));
      if (acknowledged < fall) begin
        if (!write && result !== previous)
          fail($sformatf("sweep: read 0x%0h before a core reset, expected 0x%0h", result, previous));
        if (read_back !== CAP_RESET)
          fail($sformatf("sweep: CAP 0x%0h after a core reset at offset %0d, expected 0x%0h", read_back, offset, CAP_RESET));
      end else if (acknowledged <= fall + ACK_SEEN_AFTER_RESET) begin
        // only an access carried out before the reset may be acknowledged this early, and it is not repeated
        if (!write && result !== previous)
          fail($sformatf("sweep: read 0x%0h acknowledged as a core reset began at offset %0d, expected 0x%0h",
                         result, offset, previous));
        if (write && read_back !== CAP_RESET)
          fail($sformatf("sweep: CAP 0x%0h after a write acknowledged as a core reset began at offset %0d, expected 0x%0h",
                         read_back, offset, CAP_RESET));
      end else begin
        if (!write && result !== CAP_RESET)
          fail($sformatf("sweep: a read acknowledged after a core reset at offset %0d gave 0x%0h, expected 0x%0h",
                         offset, result, CAP_RESET));
        if (write && read_back !== value)
          fail($sformatf("sweep: a write acknowledged after a core reset at offset %0d left CAP 0x%0h, expected 0x%0h",
                         offset, read_back, value));
      end
    end else if (which == 1) begin
      if (write && read_back !== value && read_back !== previous)
        fail($sformatf("sweep: CAP 0x%0h after a write met a register reset at offset %0d", read_back, offset));
      if (!write && read_back !== previous)
        fail($sformatf("sweep: CAP 0x%0h after a register reset, expected 0x%0h", read_back, previous));
      if (done && write && read_back !== value)
        fail($sformatf("sweep: an acknowledged write was lost at a register reset at offset %0d", offset));
    end else begin
      if (read_back !== CAP_RESET)
        fail($sformatf("sweep: CAP 0x%0h after both resets at offset %0d, expected 0x%0h", read_back, offset, CAP_RESET));
    end
    wait_core_ready();
  endtask

  task automatic wait_core_ready();
    int cycles;
    cycles = 0;
    do begin
      @(negedge clk);
      if (++cycles > 1000)
        fail("in_ready stayed low after a reset");
    end while (in_ready !== 1'b1);
  endtask

  // core reset: acknowledged before it, just after it started, after it ended, never; register reset: done, abandoned
  int sweep_outcomes[6] = '{0, 0, 0, 0, 0, 0};

  task automatic sweep();
    for (int offset = 0; offset < SWEEP_CORE_CYCLES; offset++)
      sweep_trial(0, offset, offset % 2 == 0);
    $display("sweep: core reset in each of %0d clk cycles of a register transfer: acknowledged %0d before, %0d as it began, %0d after",
             SWEEP_CORE_CYCLES, sweep_outcomes[0], sweep_outcomes[1], sweep_outcomes[2]);
    for (int offset = 0; offset < SWEEP_REG_CYCLES; offset++)
      sweep_trial(1, offset, offset % 2 == 0);
    $display("sweep: register reset in each of %0d reg_clk cycles of a register transfer", SWEEP_REG_CYCLES);
    for (int offset = 0; offset < SWEEP_REG_CYCLES; offset++)
      sweep_trial(2, offset, offset % 2 == 1);
    $display("sweep: both resets in each of %0d reg_clk cycles of a register transfer (%0d transfers done, %0d abandoned in all)",
             SWEEP_REG_CYCLES, sweep_outcomes[4], sweep_outcomes[5]);
    core_reset_seen = 0;
  endtask

  // command interpreter
  task automatic run_commands();
    command_t command;
    logic [31:0] value;
    int loop_start;
    int loop_left;
    logic [47:0] loop_step;
    logic [47:0] key_offset;
    loop_left = 0;
    key_offset = '0;
    loop_start = 0;
    loop_step = '0;
    pc = 0;
    while (pc < commands.size()) begin
      if (core_reset_seen) begin
        in_valid = 0;
        while (pc < commands.size() && commands[pc].kind != CMD_SECTION)
          pc++;
        wait (rst_n === 1'b1);
        @(negedge clk);
        core_reset_seen = 0;
        loop_left = 0;
        key_offset = '0;
        if (pc >= commands.size())
          fail("a core reset came after the last section of the case");
      end
      command = commands[pc];
      pc++;
      case (command.kind)
        CMD_FRAG: begin
          send_fragment(command, key_offset);
          if (measure_name != "" && !core_reset_seen) begin
            u_monitor.measure(measure_name, last_word_in);
            measure_name = "";
          end
        end
        CMD_GAP: idle_cycles(command.a);
        CMD_PACE: begin
          in_idle_percent = command.a;
          u_monitor.stall_percent = command.b;
        end
        CMD_HOLD: u_monitor.hold = command.a != 0;
        CMD_WRITE: begin
          register_access(1, command.a[11:0], command.b, value);
          @(negedge clk);
        end
        CMD_READ: begin
          register_access(0, command.a[11:0], 0, value);
          @(negedge clk);
          if (value !== command.b && value !== command.c)
            fail($sformatf("register 0x%03h read 0x%08h, expected 0x%08h%s (cycle %0d)", command.a[11:0], value,
                           command.b, command.c != command.b ? $sformatf(" or 0x%08h", command.c) : "", cycle));
        end
        CMD_DRAIN: drain(command.a);
        CMD_WAIT: idle_cycles(command.a);
        CMD_LOOP: begin
          loop_start = pc;
          loop_left = command.a - 1;
          loop_step = command.key;
          key_offset = '0;
        end
        CMD_END: begin
          if (loop_left > 0) begin
            loop_left--;
            key_offset += loop_step;
            pc = loop_start;
          end else begin
            key_offset = '0;
            if (windows_open > 0)
              fail($sformatf("a rate window is still open where its traffic ends (cycle %0d)", cycle));
          end
        end
        CMD_WINDOW: begin
          automatic command_t window = command;
          windows_open++;
          fork
            rate_window(window.g, window.a, window.b, window.c, window.d, window.e, window.f);
          join_none
        end
        CMD_READOUT: begin
          automatic command_t readout = command;
          readouts_open++;
          fork
            readout_window(readout.g, readout.a, readout.b, readout.c, readout.f);
          join_none
        end
        CMD_CUT: begin
          cut_words = command.a;
          cut_length = command.b;
        end
        CMD_STRAY: send_stray(command);
        CMD_BESIDE: begin
          automatic command_t access = command;
          wait (!beside_busy);
          beside_busy = 1;
          fork
            beside_access(access);
          join_none
        end
        CMD_CLEARED: begin
          // the counter was cleared between the request and the acknowledge of the last access beside the traffic
          register_access(0, command.a[11:0], 0, value);
          @(negedge clk);
          if (value < fragments_in - beside_to || value > fragments_in - beside_from)
            fail($sformatf("register 0x%03h read %0d after a clear beside the traffic, expected %0d to %0d (cycle %0d)",
                           command.a[11:0], value, fragments_in - beside_to, fragments_in - beside_from, cycle));
          $display("cleared: register 0x%03h read %0d, %0d to %0d fragments taken since the clear", command.a[11:0], value,
                   fragments_in - beside_to, fragments_in - beside_from);
        end
        CMD_MEASURE: measure_name = names[command.g];
        CMD_SPAN: begin
          if (span_limit > 0)
            $display("span: fragments of one key at most %0d cycles apart, limit %0d", span_longest, span_limit);
          span_limit = command.a;
          span_longest = 0;
          first_seen.delete();
        end
        CMD_RESET: begin
          automatic command_t reset = command;
          fork
            reset_in_traffic(reset.a, reset.b, reset.c);
          join_none
        end
        CMD_SECTION: section++;
        CMD_SWEEP: begin
          sweep();
          section++;
          pc++;
        end
        CMD_FINISH: pc = commands.size();
        default: ;
      endcase
    end
  endtask

  // watchdog
  initial begin
    wait (commands.size() > 0);
    wait (cycle > limit);
    fail($sformatf("watchdog: run still going after %0d cycles", limit));
  end

  initial begin
    int seed;
    seed = 1;
    if (!$value$plusargs("test=%s", test))
      fail("no +test=NAME given");
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    random_state = seed;
    u_monitor.random_state = 32'h5bd1e995 ^ seed;
    load({"tests/cases/", test, ".txt"});
    u_monitor.load({"tests/cases/", test, ".txt"});

    // both resets from the start state
    #(start_ns);
    release_core();
    reg_rst_n = 1;
    @(negedge clk);
    core_checking = 1;
    reg_checking = 1;
    wait_core_ready();

    run_commands();
    in_valid = 0;
    if (windows_open > 0 || readouts_open > 0)
      fail("a rate window or readout is still open at the end of the case");
    report_figures();
    repeat (100) @(negedge clk);
    $display("%s: %0d fragments in, %0d datagrams out, %0d cycles", test, fragments_in, u_monitor.datagrams_out, cycle);
    if (misses.size() > 0) begin
      string list;
      list = misses[0];
      for (int index = 1; index < misses.size(); index++)
        list = {list, "; ", misses[index]};
      fail($sformatf("rates under their goals: %s", list));
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
