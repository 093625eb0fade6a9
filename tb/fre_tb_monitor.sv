module fre_tb_monitor
  import fre_tb_pkg::*;
(
  input  logic         clk,
  input  logic         out_valid,
  output logic         out_ready,
  input  logic [255:0] out_data,
  input  logic         out_first,
  input  logic         out_last,
  input  logic         out_hdr,
  input  logic [5:0]   out_bytes,
  input  logic [5:0]   out_class,
  input  logic         checking,
  input  logic         in_ready,
  input  logic         rst_n,
  input  longint       cycle
);

  // cycles from the last word accepted to the first page read on an idle reader, from the read pipeline of the plan
  localparam int GRANT_DELAY = 14;

  // longest gap between two words of a datagram on an idle block, the read latency limit
  localparam int WORD_GAP_LIMIT = 6;

  // expected datagrams and their words
  int dgram_class[$];
  logic [47:0] dgram_key[$];
  int dgram_first[$];
  int dgram_words[$];
  bit word_first[$];
  bit word_last[$];
  bit word_header[$];
  int word_bytes[$];
  logic [255:0] word_data[$];

  // schedule: runs of datagrams, each repeated, and where each section starts
  int run_first[$];
  int run_size[$];
  int run_count[$];
  int section_run[$];

  int run_index = 0;
  int repeat_index = 0;
  int member = 0;
  int word_index = 0;
  int section = 0;
  int section_received = 0;
  longint words_out = 0;
  longint datagrams_out = 0;

  // cycles of the last first and last word, and the words of that datagram
  int datagram_starts = 0;
  longint start_cycle = 0;
  longint end_cycle = 0;
  int end_words = 0;

  bit hold = 0;
  int stall_percent = 0;
  int unsigned random_state = 1;

  logic held_valid = 0;
  logic [255:0] held_data = '0;
  logic [8:0] held_flags = '0;

  bit measuring = 0;
  string measure_name = "";
  longint measure_from = 0;
  longint last_word_time = 0;
  int measure_latency = -1;
  int measure_gap = 0;
  bit measure_done = 0;

  initial out_ready = 0;

  task automatic load(input string path);
    int file;
    string line;
    string op;
    int count;
    int size;
    int classes;
    int first;
    int last;
    int header;
    int bytes;
    logic [255:0] data;
    logic [47:0] key;
    bit grouped;
    int group_start;
    file = $fopen(path, "r");
    if (file == 0)
      fail($sformatf("cannot read %s", path));
    grouped = 0;
    group_start = 0;
    section_run.push_back(0);
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      op = "";
      void'($sscanf(line, "%s", op));
      if (op == "dgram") begin
        key = '0;
        void'($sscanf(line, "%s %d %d %h", op, size, classes, key));
        dgram_class.push_back(classes);
        dgram_key.push_back(key);
        dgram_first.push_back(word_first.size());
        dgram_words.push_back(size);
        if (!grouped) begin
          run_first.push_back(dgram_class.size() - 1);
          run_size.push_back(1);
          run_count.push_back(1);
        end
      end else if (op == "o") begin
        data = '0;
        void'($sscanf(line, "%s %d %d %d %d %h", op, first, last, header, bytes, data));
        word_first.push_back(first != 0);
        word_last.push_back(last != 0);
        word_header.push_back(header != 0);
        word_bytes.push_back(bytes);
        word_data.push_back(data);
      end else if (op == "group") begin
        void'($sscanf(line, "%s %d", op, count));
        grouped = 1;
        group_start = dgram_class.size();
        run_count.push_back(count);
      end else if (op == "gend") begin
        grouped = 0;
        run_first.push_back(group_start);
        run_size.push_back(dgram_class.size() - group_start);
      end else if (op == "section") begin
        section_run.push_back(run_first.size());
      end
    end
    $fclose(file);
    section_run.push_back(run_first.size());
  endtask

  function automatic int expected_in_section(input int number);
    int total;
    total = 0;
    for (int index = section_run[number]; index < section_run[number + 1]; index++)
      total += run_size[index] * run_count[index];
    return total;
  endfunction

  // a core reset drops every datagram in the block: go on with the given section
  function automatic void cut_to(input int number);
    if (number != section) begin
      section = number;
      run_index = section_run[number];
      repeat_index = 0;
      member = 0;
      section_received = 0;
    end
    word_index = 0;
    held_valid = 0;
  endfunction

  function automatic void measure(input string name, input longint from);
    measure_name = name;
    measure_from = from;
    measuring = 1;
    measure_done = 0;
    measure_latency = -1;
    measure_gap = 0;
  endfunction

  // where the output stands, for a failure message
  function automatic string pending();
    int dgram;
    if (run_index >= section_run[section + 1])
      return "no datagram expected";
    dgram = run_first[run_index] + member;
    return $sformatf("waiting for key %012h (class %0d, %0d words), %0d of its words received",
                     dgram_key[dgram], dgram_class[dgram], dgram_words[dgram], word_index);
  endfunction

  function automatic string describe(input int dgram, input int word);
    return $sformatf("section %0d, datagram %0d of the section (key %012h, class %0d), word %0d of %0d (cycle %0d)",
                     section, section_received + 1, dgram_key[dgram], dgram_class[dgram], word, dgram_words[dgram], cycle);
  endfunction

  task automatic check_word();
    int dgram;
    int index;
    logic [255:0] mask;
    if (run_index >= section_run[section + 1])
      fail($sformatf("output word with no datagram expected (section %0d, cycle %0d, data %h)", section, cycle, out_data));
    dgram = run_first[run_index] + member;
    index = dgram_first[dgram] + word_index;
    mask = (word_bytes[index] >= 32) ? '1 : ((256'd1 << (8 * word_bytes[index])) - 1);
    if (out_first !== word_first[index] || out_last !== word_last[index] || out_hdr !== word_header[index] ||
        out_bytes !== 6'(word_bytes[index]) || out_class !== 6'(dgram_class[dgram]) ||
        (out_data & mask) !== (word_data[index] & mask))
      fail($sformatf("output word differs: first/last/hdr %b%b%b bytes %0d class %0d data %h, expected %b%b%b bytes %0d class %0d data %h: %s",
                     out_first, out_last, out_hdr, out_bytes, out_class, out_data & mask,
                     word_first[index], word_last[index], word_header[index], word_bytes[index], dgram_class[dgram],
                     word_data[index] & mask, describe(dgram, word_index)));

    words_out++;
    if (word_index == 0) begin
      start_cycle = cycle;
      datagram_starts++;
    end
    if (measuring && out_first && cycle >= measure_from)
      measure_latency = int'(cycle - measure_from);
    else if (measuring && measure_latency >= 0 && int'(cycle - last_word_time) > measure_gap)
      measure_gap = int'(cycle - last_word_time);
    last_word_time = cycle;

    word_index++;
    if (word_index < dgram_words[dgram])
      return;
    word_index = 0;
    end_cycle = cycle;
    end_words = dgram_words[dgram];
    section_received++;
    datagrams_out++;
    if (measuring && measure_latency >= 0)
      finish_measure();
    member++;
    if (member < run_size[run_index])
      return;
    member = 0;
    repeat_index++;
    if (repeat_index < run_count[run_index])
      return;
    repeat_index = 0;
    run_index++;
  endtask

  task automatic finish_measure();
    measuring = 0;
    measure_done = 1;
    if (measure_name == "workload") begin
      $display("FIGURE read_latency_cycles %0d", measure_latency - GRANT_DELAY);
    end else begin
      $display("latency %s: first word %0d cycles after the last word in, longest gap %0d cycles",
               measure_name, measure_latency, measure_gap);
      if (measure_gap > WORD_GAP_LIMIT)
        fail($sformatf("latency %s: gap of %0d cycles between two words of one datagram, over %0d",
                       measure_name, measure_gap, WORD_GAP_LIMIT));
    end
  endtask

  // transfers happen at the next rising edge, so decide and check between edges
  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown({out_valid, out_first, out_last, out_hdr, in_ready}))
        fail($sformatf("a control output is unknown after reset (cycle %0d): out_valid %b out_first %b out_last %b out_hdr %b in_ready %b",
                       cycle, out_valid, out_first, out_last, out_hdr, in_ready));
      if (held_valid && rst_n && (out_valid !== 1'b1 || out_data !== held_data ||
                         {out_first, out_last, out_hdr, out_bytes} !== held_flags))
        fail($sformatf("output word changed or withdrew before it was taken (cycle %0d)", cycle));
      random_state = next_random(random_state);
      out_ready = !hold && (random_state % 100) >= stall_percent;
      if (out_valid && out_ready)
        check_word();
      held_valid = out_valid && !out_ready;
      held_data = out_data;
      held_flags = {out_first, out_last, out_hdr, out_bytes};
    end else begin
      out_ready = 0;
      held_valid = 0;
    end
  end

endmodule
