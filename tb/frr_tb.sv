`timescale 1ns/1ps

module frr_tb;
  import frr_model_pkg::*;

  localparam int LOOKUP_NONE = 0;
  localparam int LOOKUP_RANDOM = 1;
  localparam int LOOKUP_RELEASE = 2;
  localparam int LOOKUP_LIST = 3;
  localparam int LOOKUP_MIX = 4;
  localparam int LOOKUP_BANK = 5;
  localparam int READY_LOW = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_RANDOM = 2;
  localparam int EVENT_TO_COPIES = 12;   // an event at e that meets a policy reaches the L3 copies at e+12

  // Reset edges, counted from the first edge A at which rst_n is low at the
  // pin and the first edge R at which it is high again. A pulse that fewer
  // than three edges sample is held for three, so R is then taken as A+3.
  // Each ready is low from the first edge at which its logic loads its reset
  // values, and the top's ports show reset one edge before the ports that
  // the skid buffers and the remap engine drive.
  localparam int SHORTEST_RESET = 3;      // edges of the shortest reset inside the unit
  localparam int TOP_READY_LOW = 2;       // config_ready low from A+2
  localparam int UNIT_READY_LOW = 3;      // event, lookup and insert readies low from A+3
  localparam int NOTIFY_LOW = 3;          // notify_valid low from A+3
  localparam int RESPONSE_LOW = 4;        // response_valid low from A+4
  localparam int TOP_READY_HIGH = 3;      // config_ready high again at R+3
  localparam int UNIT_READY_HIGH = 4;     // event, lookup and insert readies high again at R+4
  localparam int RESET_BURST = 8;         // events per plane waiting for the end of a reset
  localparam int HISTORY_EDGES = 1024;

  // CLOCK AND RESET
  real  period_ns = 0.84;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // DUT PORTS
  logic        event_valid [4];
  logic [63:0] event_data [4];
  logic        event_ready [4];
  logic        lookup_valid = 1'b0;
  logic [63:0] lookup_data = '0;
  logic        lookup_ready;
  logic        insert_valid = 1'b0;
  logic [63:0] insert_data = '0;
  logic        insert_ready;
  logic        response_valid;
  logic [63:0] response_data;
  logic        response_ready = 1'b0;
  logic        notify_valid;
  logic [63:0] notify_data;
  logic        notify_ready = 1'b0;
  logic        config_valid = 1'b0;
  logic [31:0] config_data = '0;
  logic        config_ready;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  frr_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .event0_valid   (event_valid[0]),
    .event0_data    (event_data[0]),
    .event0_ready   (event_ready[0]),
    .event1_valid   (event_valid[1]),
    .event1_data    (event_data[1]),
    .event1_ready   (event_ready[1]),
    .event2_valid   (event_valid[2]),
    .event2_data    (event_data[2]),
    .event2_ready   (event_ready[2]),
    .event3_valid   (event_valid[3]),
    .event3_data    (event_data[3]),
    .event3_ready   (event_ready[3]),
    .lookup_valid   (lookup_valid),
    .lookup_data    (lookup_data),
    .lookup_ready   (lookup_ready),
    .insert_valid   (insert_valid),
    .insert_data    (insert_data),
    .insert_ready   (insert_ready),
    .response_valid (response_valid),
    .response_data  (response_data),
    .response_ready (response_ready),
    .notify_valid   (notify_valid),
    .notify_data    (notify_data),
    .notify_ready   (notify_ready),
    .config_valid   (config_valid),
    .config_data    (config_data),
    .config_ready   (config_ready),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Outputs low since the last reset took effect
  bit          response_flushed = 1'b1;
  bit          notify_flushed = 1'b1;

  // Held responses keep their payload
  property response_held;
    @(posedge clk) disable iff (!rst_n || !response_flushed)
      response_valid && !response_ready |=> response_valid && $stable(response_data);
  endproperty
  assert property (response_held);

  // BENCH STATE
  frr_model    model;
  string       test_name;
  int          seed = 1;
  int          cycle = 0;
  int          max_cycles = 40000;
  int          fail_count = 0;
  int          fail_prints = 0;
  bit          model_live = 1'b0;
  int          assert_cycle = -100;
  int          release_cycle = -100;      // R as the unit takes it
  int          pin_release_cycle = -100;  // R at the pin
  bit          in_reset = 1'b0;

  // Accepted events and configuration words of the last HISTORY_EDGES edges
  bit [3:0]    event_history [HISTORY_EDGES];
  bit          config_history [HISTORY_EDGES];
  bit          lookup_history [HISTORY_EDGES];
  bit          insert_history [HISTORY_EDGES];
  bit          record_types = 1'b0;
  bit [3:0]    notify_types [$];
  bit [63:0]   notify_words [$];

  // Lookups and lookup responses taken while order_watch is set
  bit          order_watch = 1'b0;
  int          lookup_taken_cycles [$];
  bit [15:0]   lookup_taken_tags [$];
  int          response_taken_cycles [$];
  bit [15:0]   response_taken_tags [$];

  // DRIVERS
  bit [63:0]   event_queue0 [$];
  bit [63:0]   event_queue1 [$];
  bit [63:0]   event_queue2 [$];
  bit [63:0]   event_queue3 [$];
  bit          event_mark [4][$];
  int          marked_cycle [4];
  bit          event_auto [4];
  int          auto_paths [4][$];
  int unsigned events_accepted [4];
  bit          keep_alive [4][256];
  int          keep_period = 40;
  bit [63:0]   lookup_queue [$];
  int          lookup_mode = LOOKUP_NONE;
  int          lookup_list [$];
  int          lookup_list_position = 0;
  bit          lookup_list_repeat = 1'b0;
  int          lookup_bank = 0;
  int unsigned lookups_accepted = 0;
  int          last_lookup_cycle = -1;
  int          first_config_cycle = -1;     // first requests taken since the last reset release
  int          first_lookup_cycle = -1;
  int          first_response_cycle = -1;
  bit [63:0]   insert_queue [$];
  bit          insert_auto = 1'b0;
  int          insert_chance = 100;
  int          insert_plane = -1;
  int unsigned inserts_accepted = 0;
  bit [31:0]   config_queue [$];
  int          config_idle [$];
  int          response_mode = READY_HIGH;
  int          notify_mode = READY_HIGH;
  int          response_chance = 100;
  int          notify_chance = 100;
  int          response_high_run = 0;
  bit          drain_in_reset = 1'b0;     // take response words in reset, unchecked

  // OBSERVATION
  bit          response_previous_valid = 1'b0;
  bit          response_previous_accepted = 1'b0;
  bit [63:0]   response_previous_data;
  bit          notify_previous_valid = 1'b0;
  bit          notify_previous_accepted = 1'b0;
  bit [63:0]   notify_previous_data;
  int          notify_idle_from = 0;
  int          lookup_latency_max = 0;
  bit          latency_tracking = 1'b1;
  int          handle_of_cycle [int];
  int          report_arrival [4][256];

  // CALIBRATION AND DETECTION WATCHES
  int          watch_handle = -1;
  int          watch_after = 0;
  bit [1:0]    watch_plane;
  int          watch_first = -1;
  int          detect_latency_max = -1;

  // FIGURE WINDOW
  int          window_start = 0;
  int unsigned window_events [4];
  int unsigned window_lookups = 0;
  int unsigned window_inserts = 0;

  function automatic void fail(string message);
    fail_count++;
    if (fail_prints < 40) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
      fail_prints++;
    end
  endfunction

  initial begin
    for (int plane = 0; plane < 4; plane++) begin
      event_valid[plane] = 1'b0;
      event_data[plane] = '0;
      event_auto[plane] = 1'b0;
      marked_cycle[plane] = -1;
    end
  end

  // EVENT QUEUE ACCESS
  function automatic int event_queue_size(int plane);
    case (plane)
      0: return event_queue0.size();
      1: return event_queue1.size();
      2: return event_queue2.size();
      default: return event_queue3.size();
    endcase
  endfunction

  function automatic bit [63:0] event_queue_front(int plane);
    case (plane)
      0: return event_queue0[0];
      1: return event_queue1[0];
      2: return event_queue2[0];
      default: return event_queue3[0];
    endcase
  endfunction

  function automatic void event_queue_push(int plane, bit [63:0] word, bit mark);
    case (plane)
      0: event_queue0.push_back(word);
      1: event_queue1.push_back(word);
      2: event_queue2.push_back(word);
      default: event_queue3.push_back(word);
    endcase
    event_mark[plane].push_back(mark);
  endfunction

  function automatic void event_queue_pop(int plane);
    case (plane)
      0: void'(event_queue0.pop_front());
      1: void'(event_queue1.pop_front());
      2: void'(event_queue2.pop_front());
      default: void'(event_queue3.pop_front());
    endcase
    if (event_mark[plane].pop_front())
      marked_cycle[plane] = cycle;
  endfunction

  function automatic void event_queue_clear(int plane);
    case (plane)
      0: event_queue0.delete();
      1: event_queue1.delete();
      2: event_queue2.delete();
      default: event_queue3.delete();
    endcase
    event_mark[plane].delete();
  endfunction

  // STIMULUS WORDS
  function automatic bit [63:0] ack_word(int path, int sends, int losses);
    return {2'd0, 6'd0, 8'(path), 32'd0, 8'(sends), 8'(losses)};
  endfunction

  function automatic bit [63:0] heartbeat_word(int path);
    return {2'd1, 6'd0, 8'(path), 48'd0};
  endfunction

  function automatic bit [63:0] lookup_word(int handle, bit [31:0] sequence_number, bit release_entry);
    bit [15:0] tag = 16'($urandom);
    return {tag, 4'd0, release_entry, 11'(handle), sequence_number};
  endfunction

  function automatic bit [63:0] random_insert_word(int plane);
    bit [1:0] chosen = plane < 0 ? 2'($urandom % 4) : 2'(plane);
    bit [13:0] length = ($urandom % 4 == 0) ? 14'($urandom % 4) : 14'($urandom);
    return {chosen, 16'($urandom), length, 32'($urandom)};
  endfunction

  function automatic bit [63:0] auto_event(int plane);
    int path;
    if (auto_paths[plane].size() == 0)
      return {2'd2, 62'd0};
    path = auto_paths[plane][$urandom % auto_paths[plane].size()];
    if ($urandom % 8 == 0)
      return heartbeat_word(path);
    return ack_word(path, 1 + $urandom % 255, 0);
  endfunction

  function automatic bit [63:0] auto_lookup(output bit valid);
    int slot;
    int choice;
    valid = 1'b1;
    case (lookup_mode)
      LOOKUP_RANDOM, LOOKUP_RELEASE: begin
        slot = model.pick_valid();
        if (slot < 0) begin
          valid = 1'b0;
          return 0;
        end
        return lookup_word(slot, model.hit_sequence(slot, $urandom % 4 != 0), lookup_mode == LOOKUP_RELEASE);
      end
      LOOKUP_BANK: begin
        slot = model.pick_valid(lookup_bank);
        if (slot < 0) begin
          valid = 1'b0;
          return 0;
        end
        return lookup_word(slot, model.hit_sequence(slot, $urandom % 2 != 0), 1'b0);
      end
      LOOKUP_LIST: begin
        if (lookup_list_position >= lookup_list.size()) begin
          if (!lookup_list_repeat || lookup_list.size() == 0) begin
            valid = 1'b0;
            return 0;
          end
          lookup_list_position = 0;
        end
        slot = lookup_list[lookup_list_position];
        lookup_list_position++;
        return lookup_word(slot, model.hit_sequence(slot, $urandom % 2 != 0), 1'b0);
      end
      LOOKUP_MIX: begin
        choice = $urandom % 10;
        if (choice < 2) begin
          slot = model.pick_valid();
          if (slot >= 0)
            return lookup_word(slot, model.hit_sequence(slot, 1'b1), 1'b1);
        end
        if (choice == 2 && !model.inserts_pending()) begin
          slot = $urandom % 2048;
          if (!model.column_valid[slot] && model.owner[slot] < 0)
            return lookup_word(slot, $urandom, $urandom % 2);
        end
        slot = model.pick_valid();
        if (slot < 0) begin
          valid = 1'b0;
          return 0;
        end
        return lookup_word(slot, model.hit_sequence(slot, $urandom % 3 != 0), 1'b0);
      end
      default: begin
        valid = 1'b0;
        return 0;
      end
    endcase
  endfunction

  function automatic bit ready_choice(int mode, int chance);
    if (mode == READY_LOW)
      return 1'b0;
    if (mode == READY_HIGH)
      return 1'b1;
    return ($urandom % 100) < chance;
  endfunction

  // DRIVE, BEFORE EACH RISING EDGE
  function automatic void drive();
    bit valid;
    bit [63:0] word;
    for (int plane = 0; plane < 4; plane++) begin
      if (event_queue_size(plane) == 0 && event_auto[plane])
        event_queue_push(plane, auto_event(plane), 1'b0);
      event_valid[plane] = event_queue_size(plane) > 0;
      if (event_valid[plane])
        event_data[plane] = event_queue_front(plane);
    end
    if (lookup_queue.size() == 0 && lookup_mode != LOOKUP_NONE && model_live) begin
      word = auto_lookup(valid);
      if (valid)
        lookup_queue.push_back(word);
    end
    lookup_valid = lookup_queue.size() > 0;
    if (lookup_valid)
      lookup_data = lookup_queue[0];
    if (insert_queue.size() == 0 && insert_auto && ($urandom % 100) < insert_chance)
      insert_queue.push_back(random_insert_word(insert_plane));
    insert_valid = insert_queue.size() > 0;
    if (insert_valid)
      insert_data = insert_queue[0];
    config_valid = 1'b0;
    if (config_queue.size() > 0) begin
      if (config_idle[0] > 0) begin
        config_idle[0]--;
      end else begin
        config_valid = 1'b1;
        config_data = config_queue[0];
      end
    end
    response_ready = ready_choice(response_mode, response_chance) &&
                     (response_flushed || drain_in_reset && in_reset);
    notify_ready = ready_choice(notify_mode, notify_chance) && notify_flushed;
  endfunction

  // OBSERVE, BETWEEN THE FALLING AND THE NEXT RISING EDGE
  function automatic void observe();
    int  k = cycle;
    bit  event_take [4];
    bit  lookup_take;
    bit  insert_take;
    bit  config_take;
    bit  response_take;
    bit  notify_take;
    bit  readies [8];
    int  request_cycle;
    int  latency;
    bit [1:0] plane_seen;
    bit  was_lookup;

    for (int plane = 0; plane < 4; plane++) begin
      event_take[plane] = event_valid[plane] && event_ready[plane] === 1'b1;
      readies[plane] = event_ready[plane] === 1'b1;
    end
    lookup_take = lookup_valid && lookup_ready === 1'b1;
    insert_take = insert_valid && insert_ready === 1'b1;
    config_take = config_valid && config_ready === 1'b1;
    response_take = response_valid === 1'b1 && response_ready;
    notify_take = notify_valid === 1'b1 && notify_ready;
    readies[4] = lookup_ready === 1'b1;
    readies[5] = insert_ready === 1'b1;
    readies[6] = config_ready === 1'b1;
    readies[7] = 1'b1;

    for (int plane = 0; plane < 4; plane++)
      event_history[k % HISTORY_EDGES][plane] = event_take[plane];
    config_history[k % HISTORY_EDGES] = config_take;
    lookup_history[k % HISTORY_EDGES] = lookup_take;
    insert_history[k % HISTORY_EDGES] = insert_take;
    if (notify_take && record_types) begin
      notify_types.push_back(notify_data[63:60]);
      notify_words.push_back(notify_data);
    end
    if (order_watch && lookup_take) begin
      lookup_taken_cycles.push_back(k);
      lookup_taken_tags.push_back(lookup_data[63:48]);
    end
    if (order_watch && response_take && response_data[0]) begin
      response_taken_cycles.push_back(k);
      response_taken_tags.push_back(response_data[31:16]);
    end

    // RESET AT THE PORTS
    // From the first edge at which its logic loads its reset values to the
    // edge before it may take a transfer again, every port is closed.
    if (assert_cycle >= 0 && (in_reset || k < release_cycle + TOP_READY_HIGH)) begin
      if (k >= assert_cycle + TOP_READY_LOW && readies[6])
        fail($sformatf("config_ready high at A+%0d, in reset", k - assert_cycle));
      if (k >= assert_cycle + NOTIFY_LOW && notify_valid !== 1'b0)
        fail($sformatf("notify_valid high at A+%0d, in reset", k - assert_cycle));
    end
    if (assert_cycle >= 0 && (in_reset || k < release_cycle + UNIT_READY_HIGH)) begin
      if (k >= assert_cycle + UNIT_READY_LOW)
        for (int port = 0; port < 6; port++)
          if (readies[port])
            fail($sformatf("ready output %0d high at A+%0d, in reset", port, k - assert_cycle));
      if (k >= assert_cycle + RESPONSE_LOW && response_valid !== 1'b0)
        fail($sformatf("response_valid high at A+%0d, in reset", k - assert_cycle));
    end
    if (!in_reset && k == release_cycle + TOP_READY_HIGH && !readies[6])
      fail("config_ready low at R+3, the first edge after the decoder leaves reset");
    if (!in_reset && k == release_cycle + UNIT_READY_HIGH)
      for (int port = 0; port < 6; port++)
        if (!readies[port])
          fail($sformatf("ready output %0d low at R+4, the first edge after its logic leaves reset", port));

    if (model_live) begin
      // no unknown control outputs
      if (k > release_cycle + 2) begin
        if ($isunknown({event_ready[0], event_ready[1], event_ready[2], event_ready[3], lookup_ready,
                        insert_ready, response_valid, notify_valid, config_ready, scan_out}))
          fail("unknown value on a control output");
        if (response_valid === 1'b1 && $isunknown(response_data))
          fail("unknown value in response_data while valid");
        if (notify_valid === 1'b1 && $isunknown(notify_data))
          fail("unknown value in notify_data while valid");
      end

      // event readies follow ENABLE two edges after its write
      if (k >= release_cycle + UNIT_READY_HIGH)
        for (int plane = 0; plane < 4; plane++)
          if (readies[plane] != model.enable_port[plane])
            fail($sformatf("event%0d_ready is %0d with ENABLE %04b in force", plane, readies[plane],
                           model.enable_port));

      // the lookup port never waits while responses drain
      if (response_high_run >= 24 && k > release_cycle + 8 && !readies[4])
        fail("lookup_ready low although response_ready has been high for 24 cycles");

      // configuration port
      if (k > release_cycle + 8) begin
        if (model.collecting && !readies[6])
          fail("config_ready low in the middle of a packet");
        if (model.last_check_cycle == k - 1 && model.last_check_good && model.config_latency >= 2 && readies[6])
          fail("config_ready high in the cycle after a check word");
      end

      // response word
      if (response_valid === 1'b1 && response_flushed) begin
        if (!response_previous_valid || response_previous_accepted) begin
          model.check_response(response_data, k - 1, request_cycle, plane_seen, was_lookup);
          if (response_data[32])
            handle_of_cycle[request_cycle] = int'(response_data[43:33]);
          if (was_lookup && watch_handle >= 0 && request_cycle >= watch_after && watch_first < 0 &&
              response_data[2] && int'(model.responses[0].handle) == watch_handle &&
              response_data[4:3] != watch_plane)
            watch_first = request_cycle;
        end else if (response_data !== response_previous_data) begin
          fail($sformatf("response_data changed from %016x to %016x while held", response_previous_data,
                         response_data));
        end
      end else if (response_previous_valid && !response_previous_accepted) begin
        fail("response_valid fell before the word was accepted");
      end
      if (response_take) begin
        if (first_response_cycle < 0)
          first_response_cycle = k;
        was_lookup = model.responses.size() > 0 && model.responses[0].has_lookup;
        latency = model.response_accepted(k);
        if (was_lookup && latency_tracking && latency > lookup_latency_max)
          lookup_latency_max = latency;
      end

      // notification word
      if (notify_valid === 1'b1 && notify_flushed) begin
        if (notify_previous_valid && !notify_previous_accepted && notify_data !== notify_previous_data)
          fail($sformatf("notify_data changed from %016x to %016x while held", notify_previous_data, notify_data));
      end else if (notify_previous_valid && !notify_previous_accepted) begin
        fail("notify_valid fell before the word was accepted");
      end
      if (notify_valid !== 1'b1)
        model.sweep_wait(k, notify_idle_from);
      if (notify_take) begin
        model.check_notification(notify_data, k, notify_idle_from);
        if (notify_data[63:60] == 4'd1)
          for (int plane = 0; plane < 4; plane++)
            if (notify_data[10 * plane + 9])
              report_arrival[plane][notify_data[10 * plane +: 8]] = k;
      end

      // The model takes this edge. A transfer at or after the first edge of
      // a port's reset is already a failure, and is kept from the model.
      for (int plane = 0; plane < 4; plane++) begin
        model.in_event_valid[plane] = event_take[plane] && k >= assert_cycle + UNIT_READY_LOW;
        model.in_event_data[plane] = event_data[plane];
      end
      model.in_lookup_valid = lookup_take && k >= assert_cycle + UNIT_READY_LOW;
      model.in_lookup_data = lookup_data;
      model.in_insert_valid = insert_take && k >= assert_cycle + UNIT_READY_LOW;
      model.in_insert_data = insert_data;
      model.in_config_valid = config_take && k >= assert_cycle + TOP_READY_LOW;
      model.in_config_data = config_data;
      model.step(k);
      if (readies[5] && !model.eligible_now)
        fail("insert_ready high while no bank can take an insert");
    end

    // accepted words leave their queues
    for (int plane = 0; plane < 4; plane++)
      if (event_take[plane]) begin
        event_queue_pop(plane);
        events_accepted[plane]++;
        if (k >= window_start)
          window_events[plane]++;
      end
    if (lookup_take) begin
      void'(lookup_queue.pop_front());
      if (first_lookup_cycle < 0 && !in_reset && k >= assert_cycle + UNIT_READY_LOW)
        first_lookup_cycle = k;
      lookups_accepted++;
      last_lookup_cycle = k;
      if (k >= window_start)
        window_lookups++;
    end
    if (insert_take) begin
      void'(insert_queue.pop_front());
      inserts_accepted++;
      if (k >= window_start)
        window_inserts++;
    end
    if (config_take) begin
      if (first_config_cycle < 0 && !in_reset && k >= assert_cycle + TOP_READY_LOW)
        first_config_cycle = k;
      void'(config_queue.pop_front());
      void'(config_idle.pop_front());
    end

    response_high_run = response_ready ? response_high_run + 1 : 0;
    response_previous_valid = model_live && response_flushed && response_valid === 1'b1;
    response_previous_accepted = response_take;
    response_previous_data = response_data;
    notify_previous_valid = model_live && notify_flushed && notify_valid === 1'b1;
    notify_previous_accepted = notify_take;
    notify_previous_data = notify_data;
    if (notify_valid === 1'b1)
      notify_idle_from = k + 1;

    // words still presented from before a reset took effect are neither taken nor checked
    if (response_valid !== 1'b1)
      response_flushed = 1'b1;
    if (notify_valid !== 1'b1)
      notify_flushed = 1'b1;
    if (k >= max_cycles) begin
      $display("BENCH FAIL cycle %0d: watchdog, test %s did not finish", k, test_name);
      $finish;
    end
    cycle = k + 1;
  endfunction

  initial begin
    forever begin
      @(negedge clk);
      drive();
      #(period_ns / 4.0);
      observe();
    end
  end

  // WAITS
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_cycle(int target);
    while (cycle < target)
      @(posedge clk);
  endtask

  // RESET
  task automatic reset_assert();
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    assert_cycle = cycle;
    in_reset = 1'b1;
    model_live = 1'b0;
    response_flushed = 1'b0;
    notify_flushed = 1'b0;
  endtask

  task automatic reset_release();
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    pin_release_cycle = cycle;
    while (cycle < assert_cycle + SHORTEST_RESET)
      @(posedge clk);
    release_cycle = cycle;
    in_reset = 1'b0;
    @(negedge clk);
    model.reset(release_cycle);
    model_live = 1'b1;
    response_previous_valid = 1'b0;
    notify_previous_valid = 1'b0;
    notify_idle_from = release_cycle;
    first_response_cycle = -1;
    first_config_cycle = -1;
    first_lookup_cycle = -1;
    handle_of_cycle.delete();
    for (int plane = 0; plane < 4; plane++)
      for (int path = 0; path < 256; path++)
        report_arrival[plane][path] = -1;
  endtask

  task automatic apply_reset(int low_cycles);
    reset_assert();
    repeat (low_cycles - 1) @(posedge clk);
    reset_release();
  endtask

  task automatic stop_traffic();
    for (int plane = 0; plane < 4; plane++) begin
      event_auto[plane] = 1'b0;
      for (int path = 0; path < 256; path++)
        keep_alive[plane][path] = 1'b0;
    end
    lookup_mode = LOOKUP_NONE;
    insert_auto = 1'b0;
  endtask

  task automatic clear_drivers();
    stop_traffic();
    for (int plane = 0; plane < 4; plane++) begin
      event_queue_clear(plane);
      auto_paths[plane].delete();
    end
    lookup_queue.delete();
    insert_queue.delete();
    config_queue.delete();
    config_idle.delete();
    insert_plane = -1;
    insert_chance = 100;
    response_mode = READY_HIGH;
    notify_mode = READY_HIGH;
  endtask

  // CONFIGURATION PACKETS
  bit [31:0] packet_staging [$];

  function automatic void packet_write(int target, int address, bit [31:0] data);
    packet_staging.push_back({1'b1, 11'd0, 4'(target), 8'd0, 8'(address)});
    packet_staging.push_back(data);
  endfunction

  function automatic void packet_read(int target, int address);
    packet_staging.push_back({1'b0, 11'd0, 4'(target), 8'd0, 8'(address)});
    packet_staging.push_back(32'd0);
  endfunction

  function automatic bit [31:0] packet_header(int count);
    return {8'hA5, 4'h0, 4'(count), 16'h0};
  endfunction

  // Queues the staged operations as one packet; a corrupt check word is inverted in bit 0
  function automatic void packet_send(int idle_before = 0, bit corrupt = 1'b0);
    bit [31:0] check;
    bit [31:0] header = packet_header(packet_staging.size() / 2);
    check = header;
    config_queue.push_back(header);
    config_idle.push_back(idle_before);
    foreach (packet_staging[i]) begin
      check ^= packet_staging[i];
      config_queue.push_back(packet_staging[i]);
      config_idle.push_back(0);
    end
    config_queue.push_back(corrupt ? ~check ^ 32'h1 : ~check);
    config_idle.push_back(0);
    packet_staging.delete();
  endfunction

  function automatic void raw_word(bit [31:0] word, int idle_before = 0);
    config_queue.push_back(word);
    config_idle.push_back(idle_before);
  endfunction

  task automatic config_wait(int limit = 3000);
    int start = cycle;
    while ((config_queue.size() > 0 || model.writes_pending() || model.reads.size() > 0 ||
            config_ready !== 1'b1) && cycle < start + limit)
      @(posedge clk);
    if (cycle >= start + limit)
      fail("configuration did not complete in time");
    @(posedge clk);
  endtask

  task automatic config_write(int target, int address, bit [31:0] data);
    packet_write(target, address, data);
    packet_send();
    config_wait();
  endtask

  task automatic config_read(int target, int address, output bit [31:0] value);
    packet_read(target, address);
    packet_send();
    config_wait();
    value = model.last_read_value;
  endtask

  task automatic expect_read(int target, int address, bit [31:0] expected, string what);
    bit [31:0] value;
    config_read(target, address, value);
    if (value !== expected)
      fail($sformatf("%s: target %0d register %02x read %08x, expected %08x", what, target, address, value,
                     expected));
  endtask

  task automatic activate(int plane, int first, int last);
    bit [31:0] bits [8];
    for (int word = 0; word < 8; word++)
      bits[word] = model.planes[plane].read_active(word);
    for (int path = first; path <= last; path++)
      bits[path / 32][path % 32] = 1'b1;
    for (int word = 0; word < 8; word++)
      if (bits[word] != model.planes[plane].read_active(word))
        packet_write(plane + 1, word, bits[word]);
    if (packet_staging.size() > 8) begin
      while (packet_staging.size() > 0) begin
        bit [31:0] rest [$];
        while (packet_staging.size() > 8)
          rest.push_front(packet_staging.pop_back());
        packet_send();
        packet_staging = rest;
      end
    end else if (packet_staging.size() > 0) begin
      packet_send();
    end
    config_wait();
  endtask

  // SECTIONS
  task automatic section(string name, bit stop_ticks = 1'b1);
    $display("SECTION %s at cycle %0d", name, cycle);
    clear_drivers();
    apply_reset(6);
    wait_cycles(10);
    if (stop_ticks) begin
      packet_write(0, 8'h02, 0);
      packet_write(0, 8'h03, 0);
      packet_send();
      config_wait();
    end
  endtask

  task automatic quiesce(int settle = 400);
    int start;
    stop_traffic();
    start = cycle;
    while ((lookup_queue.size() > 0 || insert_queue.size() > 0 || event_queue_size(0) > 0 ||
            event_queue_size(1) > 0 || event_queue_size(2) > 0 || event_queue_size(3) > 0) &&
           cycle < start + 4000)
      @(posedge clk);
    response_mode = READY_HIGH;
    notify_mode = READY_HIGH;
    config_wait();
    wait_cycles(settle);
  endtask

  task automatic section_end();
    bit [31:0] dropped;
    quiesce();
    config_read(0, 8'h0D, dropped);
    wait_cycles(40);
    model.final_checks(dropped);
  endtask

  task automatic wait_inserts(int limit = 20000);
    int start = cycle;
    while ((insert_queue.size() > 0 || model.inserts_pending()) && cycle < start + limit)
      @(posedge clk);
    if (cycle >= start + limit)
      fail("inserts did not complete in time");
  endtask

  task automatic insert_entries(int count, int plane = -1);
    for (int i = 0; i < count; i++)
      insert_queue.push_back(random_insert_word(plane));
    wait_inserts();
  endtask

  task automatic fill_to(int count, int plane = -1);
    insert_plane = plane;
    insert_chance = 100;
    insert_auto = 1'b1;
    while (model.valid_count + insert_queue.size() < count && cycle < max_cycles)
      @(posedge clk);
    insert_auto = 1'b0;
    insert_queue.delete();
    wait_inserts();
    insert_plane = -1;
  endtask

  // Scans every valid entry with one lookup a cycle
  task automatic scan_table();
    lookup_list.delete();
    for (int i = 0; i < model.valid_count; i++)
      lookup_list.push_back(model.valid_slots[i]);
    lookup_list_position = 0;
    lookup_list_repeat = 1'b0;
    lookup_mode = LOOKUP_LIST;
    while (lookup_list_position < lookup_list.size() || lookup_queue.size() > 0)
      @(posedge clk);
    lookup_mode = LOOKUP_NONE;
    wait_cycles(12);
  endtask

  // Acknowledgments that cross the default loss threshold on paths first..first+count-1; the last one is marked
  task automatic lossy_acks(int plane, int first, int count);
    for (int i = 0; i < count; i++)
      event_queue_push(plane, ack_word(first + i, 100, 60), i == count - 1);
  endtask

  task automatic wait_marked(int plane, int limit = 2000);
    int start = cycle;
    marked_cycle[plane] = -1;
    while (marked_cycle[plane] < 0 && cycle < start + limit)
      @(posedge clk);
    if (marked_cycle[plane] < 0)
      fail($sformatf("marked event on plane %0d never accepted", plane));
  endtask

  // Measures the lookups of one entry that first show a plane other than its own after cycle after
  task automatic watch_entry(int handle, int after);
    if (handle < 0)
      fail("no entry on the plane to watch");
    watch_handle = handle;
    watch_after = after;
    watch_plane = 2'd0;
    for (int plane = 3; plane >= 0; plane--)
      if (model.column_planes[handle][plane])
        watch_plane = 2'(plane);
    watch_first = -1;
    lookup_list.delete();
    lookup_list.push_back(handle);
    lookup_list_position = 0;
    lookup_list_repeat = 1'b1;
    lookup_mode = LOOKUP_LIST;
  endtask

  task automatic detect(int plane, int paths, int first_path = 0);
    int handle = model.pick_valid(-1, plane);
    int event_cycle;
    int start;
    int saved_mode = lookup_mode;
    if (handle < 0) begin
      fail($sformatf("no entry on plane %0d to watch", plane));
      return;
    end
    watch_entry(handle, 0);
    wait_cycles(8);
    lossy_acks(plane, first_path, paths);
    wait_marked(plane);
    event_cycle = marked_cycle[plane];
    start = cycle;
    while (watch_first < 0 && cycle < start + 60)
      @(posedge clk);
    if (watch_first < 0 || watch_first < event_cycle) begin
      fail($sformatf("plane %0d policy met by the event of cycle %0d never reached a lookup", plane, event_cycle));
    end else begin
      $display("DETECT plane %0d: event at %0d, first lookup with the new mask at %0d, latency %0d",
               plane, event_cycle, watch_first, watch_first + 3 - event_cycle);
      if (watch_first + 3 - event_cycle > detect_latency_max)
        detect_latency_max = watch_first + 3 - event_cycle;
      if (watch_first + 3 - event_cycle > 13)
        fail("detection latency above the limit of 13");
      if (watch_first + 3 - event_cycle < EVENT_TO_COPIES)
        fail($sformatf("a lookup accepted at e+%0d saw the new mask, before the copies change at e+%0d",
                       watch_first - event_cycle, EVENT_TO_COPIES));
    end
    watch_handle = -1;
    lookup_mode = saved_mode;
  endtask

  // Heartbeats for every kept path, at keep_period
  initial begin
    forever begin
      wait_cycles(keep_period);
      for (int plane = 0; plane < 4; plane++)
        for (int path = 0; path < 256; path++)
          if (keep_alive[plane][path])
            event_queue_push(plane, heartbeat_word(path), 1'b0);
    end
  end

  // CALIBRATION
  // Every run reads the depth and checks the MASK write's edges: a write
  // carried out at c+2 after a check word at c changes the policy bits at
  // c+3, so the lookup accepted at c+2 keeps the old plane and the one at
  // c+3 has the new one.
  task automatic calibrate();
    bit [31:0] value;
    int handle;
    int start;
    section("calibration");
    config_read(5, 8'h01, value);
    if (value < 8 || value > 2048 || value % 8 != 0) begin
      fail($sformatf("DEPTH reads %0d", value));
      value = 2048;
    end
    model.set_depth(int'(value));
    model.depth_known = 1'b1;
    $display("RANGE_DEPTH %0d", value);
    model.set_override(16'h0003);
    insert_queue.push_back({2'd0, 16'd1, 14'd100, 32'd1000});
    wait_inserts();
    handle = model.valid_slots[0];
    watch_entry(handle, 0);
    wait_cycles(10);
    packet_write(0, 8'h07, 32'h100);
    packet_send();
    start = cycle;
    while (watch_first < 0 && cycle < start + 100)
      @(posedge clk);
    if (watch_first < 0) begin
      fail("a MASK write never reached the lookups");
    end else begin
      $display("CONFIG MASK write seen by lookups from %0d cycles after the check word",
               watch_first - model.last_check_cycle);
      if (watch_first - model.last_check_cycle != CONFIG_LATENCY)
        fail($sformatf("a MASK write reached the lookups %0d cycles after its check word, %0d specified",
                       watch_first - model.last_check_cycle, CONFIG_LATENCY));
    end
    watch_handle = -1;
    lookup_mode = LOOKUP_NONE;
    wait_cycles(20);
  endtask

  // TESTS
  // WORKLOAD
  task automatic test_workload();
    int        window_end;
    int        window_length;
    real       slowest;
    real       rate;
    bit [31:0] value;
    max_cycles = 30000;
    calibrate();
    section("workload");
    for (int plane = 0; plane < 4; plane++)
      activate(plane, 0, 255);
    lookup_mode = LOOKUP_RANDOM;
    fill_to(model.depth * 3 / 4);

    // sustained window: an event on every plane, a lookup and an insert every cycle
    for (int plane = 0; plane < 4; plane++) begin
      auto_paths[plane].delete();
      for (int path = 0; path < 256; path++)
        if (plane != 2 || path < 200 || path > 203)
          auto_paths[plane].push_back(path);
      event_auto[plane] = 1'b1;
    end
    insert_plane = -1;
    insert_chance = 100;
    insert_auto = 1'b1;
    lookup_mode = LOOKUP_RELEASE;
    wait_cycles(20);
    window_start = cycle;
    for (int plane = 0; plane < 4; plane++)
      window_events[plane] = 0;
    window_lookups = 0;
    window_inserts = 0;
    wait_cycles(1500);
    detect(2, 4, 200);
    lookup_mode = LOOKUP_RELEASE;
    wait_cycle(window_start + 6000);
    window_end = cycle;
    window_length = window_end - window_start;
    slowest = 2.0;
    for (int plane = 0; plane < 4; plane++) begin
      rate = real'(window_events[plane]) / real'(window_length);
      if (rate < slowest)
        slowest = rate;
    end
    $display("FIGURE event_rate %0.3f", slowest);
    $display("FIGURE lookup_rate %0.3f", real'(window_lookups) / real'(window_length));
    $display("FIGURE insert_rate %0.3f", real'(window_inserts) / real'(window_length));
    if (slowest < 1.0)
      fail("a plane accepted fewer than one event a cycle");
    if (window_lookups < window_length)
      fail("the lookup port accepted fewer than one lookup a cycle");
    section_end();

    $display("FIGURE lookup_latency %0d", lookup_latency_max);
    if (lookup_latency_max > 9)
      fail("lookup latency above the limit of 9");
    $display("FIGURE detect_latency %0d", detect_latency_max);
    config_read(5, 8'h01, value);
    if (model.sweep_notifications == 0)
      fail("no sweep notification in the workload");
    $display("FIGURE sweep_cycles %0d", model.last_sweep_cycles);
    $display("FIGURE range_depth %0d", value);
    if (model.last_sweep_cycles != int'(value) / 8)
      fail($sformatf("sweep took %0d cycles, DEPTH/8 is %0d", model.last_sweep_cycles, value / 8));
    expect_read(5, 8'h04, {16'(value / 8), 16'd1}, "SWEEPS after the workload");
  endtask

  // RESET
  // Requests that wait at every port from before reset ends: two reads of
  // the top and the engine, reads of every monitor's LOSS, a lookup of an
  // entry from before the reset, an insert and a burst of events per plane.
  task automatic post_reset_requests(int handle);
    config_queue.delete();
    config_idle.delete();
    packet_read(0, 8'h00);
    packet_read(0, 8'h07);
    packet_read(5, 8'h00);
    packet_read(5, 8'h04);
    packet_send();
    for (int plane = 0; plane < 4; plane++)
      packet_read(plane + 1, 8'h08);
    packet_send();
    lookup_queue.delete();
    if (handle >= 0)
      lookup_queue.push_back(lookup_word(handle, 0, 1'b0));
    insert_queue.delete();
    insert_queue.push_back(random_insert_word(-1));
    for (int plane = 0; plane < 4; plane++) begin
      event_queue_clear(plane);
      for (int i = 0; i < RESET_BURST; i++)
        event_queue_push(plane, ack_word(5, 10, 0), 1'b0);
    end
  endtask

  // Each port takes its first request at the first edge at which its logic
  // can, and the events of each plane go on at one a cycle, so each monitor
  // takes its first event at the first edge of its own event_ready.
  task automatic check_first_access(bit lookup_expected);
    if (first_config_cycle != release_cycle + TOP_READY_HIGH)
      fail($sformatf("first configuration word after reset taken at R+%0d, R+%0d specified",
                     first_config_cycle - release_cycle, TOP_READY_HIGH));
    for (int plane = 0; plane < 4; plane++)
      for (int i = 0; i < RESET_BURST; i++)
        if (!event_history[(release_cycle + UNIT_READY_HIGH + i) % HISTORY_EDGES][plane])
          fail($sformatf("plane %0d took no event at R+%0d of a burst presented from before R+%0d", plane,
                         UNIT_READY_HIGH + i, UNIT_READY_HIGH));
    if (!handle_of_cycle.exists(release_cycle + UNIT_READY_HIGH))
      fail($sformatf("no insert handle for R+%0d, the first edge of insert_ready", UNIT_READY_HIGH));
    else if (handle_of_cycle[release_cycle + UNIT_READY_HIGH] / 256 != 0)
      fail($sformatf("first insert after reset went to bank %0d",
                     handle_of_cycle[release_cycle + UNIT_READY_HIGH] / 256));
    if (first_response_cycle != release_cycle + UNIT_READY_HIGH + 5)
      fail($sformatf("first response word after reset taken at R+%0d, R+%0d expected",
                     first_response_cycle - release_cycle, UNIT_READY_HIGH + 5));
    if (lookup_expected && first_lookup_cycle != release_cycle + UNIT_READY_HIGH)
      fail($sformatf("lookup after reset taken at R+%0d, R+%0d specified", first_lookup_cycle - release_cycle,
                     UNIT_READY_HIGH));
    $display("RESET config from R+%0d, events, lookup and insert from R+%0d, first response at R+%0d",
             first_config_cycle - release_cycle, UNIT_READY_HIGH, first_response_cycle - release_cycle);
  endtask

  task automatic check_defaults(string what);
    expect_read(0, 8'h00, ID_VALUE, what);
    expect_read(0, 8'h01, 32'hF, what);
    expect_read(0, 8'h02, 16384, what);
    expect_read(0, 8'h03, 4096, what);
    expect_read(0, 8'h04, 4, what);
    expect_read(0, 8'h05, 8192, what);
    expect_read(0, 8'h06, 8192, what);
    expect_read(0, 8'h07, 0, what);
    expect_read(0, 8'h08, 1024, what);
    expect_read(0, 8'h0E, 0, what);
    for (int plane = 0; plane < 4; plane++) begin
      expect_read(plane + 1, 8'h00, 0, what);
      expect_read(plane + 1, 8'h08, 32'h0010001A, what);
      expect_read(plane + 1, 8'h09, 3, what);
      expect_read(plane + 1, 8'h0B, 0, what);
    end
    expect_read(5, 8'h02, 0, what);
    expect_read(5, 8'h04, 0, what);
    expect_read(5, 8'h05, 0, what);
  endtask

  task automatic reset_case(string name, int low_cycles, bit hold_notify);
    int saved [$];
    section(name);
    for (int plane = 0; plane < 4; plane++)
      activate(plane, 0, 7);
    fill_to(400);
    for (int plane = 0; plane < 4; plane++) begin
      auto_paths[plane].delete();
      for (int path = 4; path < 64; path++)
        auto_paths[plane].push_back(path);
      event_auto[plane] = 1'b1;
    end
    lookup_mode = LOOKUP_MIX;
    insert_auto = 1'b1;
    insert_chance = 50;
    response_mode = READY_RANDOM;
    response_chance = 70;
    notify_mode = hold_notify ? READY_LOW : READY_RANDOM;
    notify_chance = 70;
    lossy_acks(1, 0, 4);
    wait_marked(1);
    wait_cycles(100);
    packet_read(0, 8'h09);
    packet_read(0, 8'h07);
    packet_send();
    wait_cycles(30);

    // a packet is half taken when the reset arrives
    packet_write(0, 8'h04, 2);
    packet_write(0, 8'h06, 99);
    packet_send();
    wait_cycles(3);
    for (int i = 0; i < model.valid_count; i++)
      saved.push_back(model.valid_slots[i]);
    reset_assert();

    // Events, inserts and configuration words go on up to A+2, the last edge
    // at which the event, lookup and insert ports take a transfer, and are
    // lost with everything in flight. The requests for after the reset wait
    // from A+3, before the first edge that could take them.
    fork
      begin
        repeat (low_cycles - 1) @(posedge clk);
        reset_release();
      end
      begin
        wait_cycle(assert_cycle + UNIT_READY_LOW);
        stop_traffic();
        response_mode = READY_HIGH;
        notify_mode = READY_HIGH;
        post_reset_requests(saved.size() > 0 ? saved[0] : -1);
      end
    join
    $display("RESET %0d cycles low, events taken at A+2 and then lost: %04b", pin_release_cycle - assert_cycle,
             event_history[(assert_cycle + 2) % HISTORY_EDGES]);
    wait_cycle(release_cycle + UNIT_READY_HIGH + RESET_BURST + 8);
    check_first_access(saved.size() > 0);
    wait_cycles(40);
    quiesce(100);

    // the table is empty and every register holds its default
    lookup_list.delete();
    foreach (saved[i])
      lookup_list.push_back(saved[i]);
    lookup_list_position = 0;
    lookup_list_repeat = 1'b0;
    lookup_mode = LOOKUP_LIST;
    while (lookup_list_position < lookup_list.size() || lookup_queue.size() > 0)
      @(posedge clk);
    lookup_mode = LOOKUP_NONE;
    wait_cycles(12);
    check_defaults(name);
    expect_read(5, 8'h00, 1, "OCCUPANCY after reset and one insert");
    for (int plane = 0; plane < 4; plane++)
      expect_read(0, 8'h09 + plane, RESET_BURST, "EVENTS after reset and one burst");
    section_end();
  endtask

  task automatic test_reset();
    max_cycles = 20000;
    calibrate();
    reset_case("reset in traffic", 6, 1'b0);
    reset_case("reset with notify held", 3, 1'b1);
    reset_case("short reset", 2, 1'b0);
    reset_case("reset of one edge", 1, 1'b0);
  endtask

  // SHORT RESETS AND THE FIRST RESET EDGE
  // Monitor 2 reports path 126 on any loss, and one report does not meet the
  // policy.
  task automatic report_setup();
    packet_write(0, 8'h04, 8);
    packet_write(3, 8'h08, 32'h0001_0000);
    packet_send();
    config_wait();
    activate(2, 126, 126);
  endtask

  // Fails on every notification of the given type recorded since record_types was set
  function automatic void expect_none(bit [3:0] kind, string what);
    foreach (notify_words[i])
      if (notify_words[i][63:60] == kind)
        fail($sformatf("%s: notification %016x", what, notify_words[i]));
  endfunction

  // An acknowledgment that reports is accepted at edge e and a reset of
  // low_cycles edges starts at A = e+offset. The report, loaded in the
  // monitor before its own reset, must not come out, and the requests that
  // wait from A+3 are taken at the first edges of the table.
  task automatic report_across_reset(int low_cycles, int offset);
    string what = $sformatf("reset of %0d edge(s) at e+%0d", low_cycles, offset);
    int    accept;
    section($sformatf("report across a %s", what));
    report_setup();
    wait_cycles(10);
    event_queue_push(2, ack_word(126, 10, 3), 1'b1);
    wait_marked(2);
    accept = marked_cycle[2];
    wait_cycle(accept + offset - 1);
    notify_words.delete();
    notify_types.delete();
    record_types = 1'b1;
    reset_assert();
    if (assert_cycle != accept + offset)
      fail($sformatf("%s: reset reached the pin at e+%0d", what, assert_cycle - accept));
    fork
      begin
        repeat (low_cycles - 1) @(posedge clk);
        reset_release();
      end
      begin
        wait_cycle(assert_cycle + UNIT_READY_LOW);
        post_reset_requests(-1);
      end
    join
    wait_cycle(release_cycle + UNIT_READY_HIGH + RESET_BURST + 8);
    check_first_access(1'b0);
    quiesce(60);
    record_types = 1'b0;
    expect_none(4'd1, $sformatf("report from before a %s", what));
    expect_none(4'd2, $sformatf("endpoint from before a %s", what));

    // a fresh event reports as usual
    report_setup();
    notify_words.delete();
    notify_types.delete();
    record_types = 1'b1;
    monitor_acks(2, 126, 10, 3);
    wait_cycles(20);
    record_types = 1'b0;
    if (notify_words.size() != 1 || notify_words[0] != 64'h1000_0000_27E0_0000)
      fail($sformatf("after a %s: notifications %p for a lossy acknowledgment, one 1000000027e00000 expected",
                     what, notify_words));
    expect_reports(2, 1, $sformatf("REPORTS after a %s and one report", what));
    section_end();
  endtask

  // A MASK write starts a sweep, and a one-edge reset lands two edges before
  // its last rewrite. The sweep is discarded, so it is never notified.
  task automatic sweep_across_reset();
    int end_cycle;
    int start;
    section("sweep across a one-edge reset");
    packet_write(0, 8'h07, 32'h800);
    packet_send();
    start = cycle;
    while (!model.sweep_running && cycle < start + 100)
      @(posedge clk);
    if (!model.sweep_running)
      fail("a MASK write of plane 3's policy bit started no sweep");
    end_cycle = model.sweep_end;
    wait_cycle(end_cycle - 3);
    notify_words.delete();
    notify_types.delete();
    record_types = 1'b1;
    reset_assert();
    reset_release();
    wait_cycle(end_cycle + 60);
    record_types = 1'b0;
    expect_none(4'd4, "sweep from before a one-edge reset two edges before its end");

    // the next sweep is notified
    notify_words.delete();
    notify_types.delete();
    record_types = 1'b1;
    config_write(0, 8'h07, 32'h800);
    wait_cycles(model.bank_size + 20);
    record_types = 1'b0;
    if (model.sweep_notifications != 1)
      fail($sformatf("%0d sweep notifications for one sweep after a one-edge reset", model.sweep_notifications));
    section_end();
  endtask

  // Fails on every edge from first to last at which history holds a transfer
  function automatic void expect_closed(string port, bit taken [HISTORY_EDGES], int first, int last);
    for (int k = first; k <= last; k++)
      if (taken[k % HISTORY_EDGES])
        fail($sformatf("%s transfer taken at A+%0d, after its last transfer edge and before R+%0d (R at A+%0d)",
                       port, k - assert_cycle, last + 1 - release_cycle, release_cycle - assert_cycle));
  endfunction

  function automatic void expect_taken(string port, bit taken [HISTORY_EDGES], int k, string where);
    if (!taken[k % HISTORY_EDGES])
      fail($sformatf("%s transfer not taken at %s with a request valid at every edge", port, where));
  endfunction

  // Every request is valid at every edge, with ENABLE at its default, the
  // queues empty and the decoder hunting. No port takes a transfer from the
  // first edge at which its logic loads its reset values to the first edge
  // of the table after the reset. Response words are taken through the
  // reset, because a full response queue would lower lookup_ready and
  // insert_ready at the first reset edge on its own.
  task automatic readies_at_reset();
    bit plane_taken [HISTORY_EDGES];
    int slot;
    section("readies at the first reset edge");
    drain_in_reset = 1'b1;
    for (int low_cycles = 1; low_cycles <= 6; low_cycles++) begin
      fill_to(32);
      lookup_queue.delete();
      for (int i = 0; i < 24; i++) begin
        slot = model.valid_slots[i % model.valid_count];
        lookup_queue.push_back(lookup_word(slot, model.hit_sequence(slot, 1'b1), 1'b0));
      end
      for (int i = 0; i < 40; i++)
        raw_word(32'h0000_0000);
      for (int plane = 0; plane < 4; plane++) begin
        auto_paths[plane].delete();
        event_auto[plane] = 1'b1;
      end
      insert_plane = -1;
      insert_chance = 100;
      insert_auto = 1'b1;
      wait_cycles(4);
      reset_assert();
      repeat (low_cycles - 1) @(posedge clk);
      reset_release();
      wait_cycle(release_cycle + UNIT_READY_HIGH + 1);
      clear_drivers();

      // configuration port
      expect_taken("configuration", config_history, assert_cycle + TOP_READY_LOW - 1, "A+1");
      expect_closed("configuration", config_history, assert_cycle + TOP_READY_LOW,
                    release_cycle + TOP_READY_HIGH - 1);
      expect_taken("configuration", config_history, release_cycle + TOP_READY_HIGH, "R+3");

      // event, lookup and insert ports
      for (int plane = 0; plane < 4; plane++) begin
        foreach (plane_taken[k])
          plane_taken[k] = event_history[k][plane];
        expect_taken($sformatf("event%0d", plane), plane_taken, assert_cycle + UNIT_READY_LOW - 1, "A+2");
        expect_closed($sformatf("event%0d", plane), plane_taken, assert_cycle + UNIT_READY_LOW,
                      release_cycle + UNIT_READY_HIGH - 1);
        expect_taken($sformatf("event%0d", plane), plane_taken, release_cycle + UNIT_READY_HIGH, "R+4");
      end
      expect_taken("lookup", lookup_history, assert_cycle + UNIT_READY_LOW - 1, "A+2");
      expect_closed("lookup", lookup_history, assert_cycle + UNIT_READY_LOW, release_cycle + UNIT_READY_HIGH - 1);
      expect_taken("lookup", lookup_history, release_cycle + UNIT_READY_HIGH, "R+4");
      expect_taken("insert", insert_history, assert_cycle + UNIT_READY_LOW - 1, "A+2");
      expect_closed("insert", insert_history, assert_cycle + UNIT_READY_LOW, release_cycle + UNIT_READY_HIGH - 1);
      expect_taken("insert", insert_history, release_cycle + UNIT_READY_HIGH, "R+4");
      $display("RESET %0d edge(s) low: last transfers at A+1 and A+2, first at R+3 and R+4 with R at A+%0d",
               low_cycles, release_cycle - assert_cycle);
      wait_cycles(30);
    end
    drain_in_reset = 1'b0;
    section_end();
  endtask

  task automatic test_reset_edges();
    max_cycles = 20000;
    calibrate();
    report_across_reset(2, 4);
    report_across_reset(1, 5);
    sweep_across_reset();
    readies_at_reset();
  endtask

  // CONFIGURATION
  task automatic test_config();
    bit [31:0] value;
    bit [31:0] events_before;
    bit [31:0] check;
    int        start;
    int        blocked_since;
    max_cycles = 20000;
    calibrate();
    section("configuration");

    // good packets and read back
    packet_write(0, 8'h01, 32'hFFFF_FFF5);
    packet_write(0, 8'h04, 3);
    packet_write(0, 8'h05, 1000);
    packet_write(0, 8'h06, 500);
    packet_send();
    packet_write(0, 8'h08, 64);
    packet_write(2, 8'h08, 32'h0020_0030);
    packet_write(2, 8'h09, 5);
    packet_write(2, 8'h05, 32'hDEAD_BEEF);
    packet_send();
    packet_write(5, 8'h02, 32'h0000_0123);
    packet_write(7, 8'h01, 32'h1234_5678);
    packet_send();
    config_wait();
    expect_read(0, 8'h01, 32'h5, "ENABLE");
    expect_read(0, 8'h04, 3, "POLICY");
    expect_read(0, 8'h05, 1000, "WINDOW");
    expect_read(0, 8'h06, 500, "HOLD");
    expect_read(0, 8'h08, 64, "TIMEOUT");
    expect_read(2, 8'h08, 32'h0020_0030, "LOSS");
    expect_read(2, 8'h09, 5, "HB_LIMIT");
    expect_read(2, 8'h05, 32'hDEAD_BEEF, "ACTIVE5");
    expect_read(5, 8'h02, 32'h123, "PROBE");
    expect_read(0, 8'h00, ID_VALUE, "ID");
    expect_read(0, 8'h20, 0, "unmapped top register");
    expect_read(3, 8'h20, 0, "unmapped monitor register");
    expect_read(5, 8'h10, 0, "unmapped remap register");
    expect_read(6, 8'h00, 0, "target 6");
    expect_read(7, 8'h01, 0, "target 7 after a write");
    expect_read(15, 8'h01, 0, "target 15");

    // every bit of every monitor's registers reads back
    for (int plane = 0; plane < 4; plane++) begin
      packet_write(plane + 1, 8'h06, 32'h5A5A_A5A5 ^ (32'h1111_1111 << plane));
      packet_write(plane + 1, 8'h07, 32'hA5A5_5A5A ^ (32'h1111_1111 << plane));
      packet_write(plane + 1, 8'h08, 32'h03FF_007F);
      packet_write(plane + 1, 8'h09, 32'hF);
      packet_send();
    end
    config_wait();
    for (int plane = 0; plane < 4; plane++) begin
      expect_read(plane + 1, 8'h06, 32'h5A5A_A5A5 ^ (32'h1111_1111 << plane), "ACTIVE6 pattern");
      expect_read(plane + 1, 8'h07, 32'hA5A5_5A5A ^ (32'h1111_1111 << plane), "ACTIVE7 pattern");
      expect_read(plane + 1, 8'h08, 32'h03FF_007F, "LOSS with every field bit");
      expect_read(plane + 1, 8'h09, 32'hF, "HB_LIMIT of 15");
    end

    // four operations in one packet, reads in packet order
    packet_read(0, 8'h00);
    packet_read(0, 8'h04);
    packet_read(2, 8'h09);
    packet_read(5, 8'h01);
    packet_send();
    config_wait();

    // ENABLE gates the event ports
    for (int plane = 0; plane < 4; plane++) begin
      auto_paths[plane].delete();
      auto_paths[plane].push_back(200);
      event_auto[plane] = 1'b1;
    end
    wait_cycles(50);
    config_read(0, 8'h0A, events_before);
    wait_cycles(50);
    expect_read(0, 8'h0A, events_before, "EVENTS1 while plane 1 is disabled");
    config_write(0, 8'h01, 32'hF);
    wait_cycles(50);
    stop_traffic();
    wait_cycles(20);
    for (int plane = 0; plane < 4; plane++)
      expect_read(0, 8'h09 + plane, model.events_count[plane], "EVENTS");

    // truncated packet, then a time-out, then a good packet
    raw_word(packet_header(2));
    raw_word({1'b1, 11'd0, 4'd0, 8'd0, 8'h04});
    raw_word(32'd1);
    wait_cycles(200);
    config_write(0, 8'h04, 2);
    expect_read(0, 8'h04, 2, "POLICY after a time-out");

    // truncated packet followed at once by another, which is lost with it
    raw_word(packet_header(2));
    raw_word({1'b1, 11'd0, 4'd0, 8'd0, 8'h04});
    raw_word(32'd6);
    packet_write(0, 8'h06, 777);
    packet_send();
    wait_cycles(100);
    expect_read(0, 8'h06, 500, "HOLD after a misframed packet");
    expect_read(0, 8'h04, 2, "POLICY after a misframed packet");

    // corrupted check word
    packet_write(0, 8'h04, 7);
    packet_send(0, 1'b1);
    wait_cycles(20);
    expect_read(0, 8'h04, 2, "POLICY after a bad check word");

    // over-long packet
    check = packet_header(1);
    raw_word(packet_header(1));
    raw_word({1'b1, 11'd0, 4'd0, 8'd0, 8'h04});
    raw_word(32'd3);
    raw_word({1'b1, 11'd0, 4'd0, 8'd0, 8'h05});
    raw_word(32'd500);
    check ^= {1'b1, 11'd0, 4'd0, 8'd0, 8'h04} ^ 32'd3 ^ {1'b1, 11'd0, 4'd0, 8'd0, 8'h05} ^ 32'd500;
    raw_word(~check);
    wait_cycles(30);
    expect_read(0, 8'h04, 2, "POLICY after an over-long packet");
    expect_read(0, 8'h05, 1000, "WINDOW after an over-long packet");

    // bad headers and words outside packets
    raw_word({8'hA5, 4'h0, 4'd0, 16'h0});
    raw_word({8'hA5, 4'h0, 4'd5, 16'h0});
    raw_word({8'hA5, 4'h1, 4'd1, 16'h0});
    raw_word({8'hA5, 4'h0, 4'd1, 16'h0001});
    raw_word(32'h1234_5678);
    raw_word(32'h0000_0000);
    wait_cycles(30);
    expect_read(0, 8'h00, ID_VALUE, "ID after bad headers");

    // header alone, then a time-out
    raw_word(packet_header(1));
    wait_cycles(200);
    expect_read(0, 8'h0E, model.error_count, "ERRORS");
    if (model.error_count != 9)
      fail($sformatf("stimulus gave %0d configuration errors in the model, 9 intended", model.error_count));

    // Reads while notify_ready is low: sixteen fit the queue, the next one
    // holds config_ready low. A packet with a bad check word goes in before
    // it, plane 3 fails and its sweep ends while the queue is full, and more
    // reports find no room, so the read data, the mask, the sweep, the error
    // and the dropped count all wait for the same free word.
    config_write(4, 8'h08, 32'h0010_001A);
    activate(3, 0, 3);
    notify_mode = READY_LOW;
    wait_cycles(5);
    for (int packet = 0; packet < 4; packet++) begin
      for (int op = 0; op < 4; op++)
        packet_read(0, 8'h00);
      packet_send();
      start = cycle;
      while ((config_queue.size() > 0 || model.reads.size() < 4 * (packet + 1) || config_ready !== 1'b1) &&
             cycle < start + 200)
        @(posedge clk);
      if (cycle >= start + 200)
        fail($sformatf("read packet %0d of 4 did not complete with notify_ready low", packet));
    end
    // the loop ends at the last check word, before that packet's reads are written
    wait_cycles(60);
    packet_write(0, 8'h04, 7);
    packet_send(0, 1'b1);
    packet_read(0, 8'h01);
    packet_send();
    packet_write(0, 8'h04, 4);
    packet_send();
    blocked_since = cycle;
    lossy_acks(3, 0, 4);
    wait_cycles(300);
    if (config_queue.size() < 4)
      fail("a packet was taken while read data had no room in the notification queue");
    notify_types.delete();
    record_types = 1'b1;
    notify_mode = READY_HIGH;
    config_wait();
    wait_cycles(20);
    record_types = 1'b0;
    if (cycle - blocked_since < 300)
      fail("configuration finished before notify_ready rose");
    if (notify_types.size() < 21 || notify_types[16] != 4'd5 || notify_types[17] != 4'd3 ||
        notify_types[18] != 4'd4 || notify_types[19] != 4'd6 || notify_types[20] != 4'd7)
      fail($sformatf("notification types %p after a full queue, sixteen reads then 5, 3, 4, 6 and 7 expected",
                     notify_types));
    expect_read(0, 8'h04, 4, "POLICY after the held read");
    config_write(0, 8'h07, 32'h8);
    read_order();
    section_end();

    config_edges();
    config_hold_edge();
    read_after_write();
  endtask

  // READ AFTER WRITE
  // A read behind a write of the same register in one packet returns the
  // written value. A MASK write that sets a policy bit reads back with that
  // bit and the mask that the policy bits give.
  task automatic read_after_write();
    int        targets [$] = '{0, 0, 0, 0, 0, 0, 0, 3, 3, 3, 3, 5};
    int        addresses [$] = '{8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h08, 8'h00, 8'h07, 8'h08, 8'h09,
                                 8'h02};
    bit [31:0] values [$] = '{32'h5, 32'h12_3456, 32'h0A_BCDE, 32'h6, 32'h1234, 32'h4321, 32'h777, 32'hDEAD_BEEF,
                              32'h8000_0001, 32'h0120_0040, 32'h7, 32'h2A5};
    section("read after write in one packet");
    foreach (targets[i]) begin
      packet_write(targets[i], addresses[i], values[i]);
      packet_read(targets[i], addresses[i]);
      packet_send();
      config_wait();
      if (model.last_read_value != values[i])
        fail($sformatf("target %0d register %02x read %08x in the packet that wrote %08x", targets[i],
                       addresses[i], model.last_read_value, values[i]));
    end
    for (int plane = 0; plane < 4; plane++) begin
      config_write(0, 8'h07, 32'hF);
      packet_write(0, 8'h07, 32'h100 << plane);
      packet_read(0, 8'h07);
      packet_send();
      config_wait();
      if (model.last_read_value != 32'h11 << plane)
        fail($sformatf("MASK read %02x in the packet that wrote %03x, %02x expected", model.last_read_value,
                       32'h100 << plane, 32'h11 << plane));
    end
    section_end();
  endtask

  // Compares the read-data notifications recorded since record_types was set
  // with the reads queued, in order
  function automatic void check_read_words(string what, int targets [$], int addresses [$],
                                           bit [31:0] values [$]);
    int position = 0;
    foreach (notify_words[i]) begin
      if (notify_words[i][63:60] != 4'd5)
        continue;
      if (position >= targets.size()) begin
        fail($sformatf("%s: read data %016x beyond the %0d reads", what, notify_words[i], targets.size()));
      end else if (int'(notify_words[i][43:40]) != targets[position] ||
                   int'(notify_words[i][39:32]) != addresses[position] ||
                   notify_words[i][31:0] != values[position]) begin
        fail($sformatf("%s: read data %0d is %016x, target %0d register %02x value %08x expected", what,
                       position, notify_words[i], targets[position], addresses[position], values[position]));
      end
      position++;
    end
    if (position < targets.size())
      fail($sformatf("%s: %0d read data notifications for %0d reads", what, position, targets.size()));
  endfunction

  // T3: every partition answers a read in the same number of cycles, and
  // reads of monitors 3 and 0 back to back return in order with notify_ready
  // low, both with the queue empty and with the reserved entry taken.
  task automatic read_order();
    int        pair_targets [$] = '{4, 1, 1, 4};
    int        pair_addresses [$] = '{8'h06, 8'h06, 8'h07, 8'h07};
    int        targets [$];
    int        addresses [$];
    bit [31:0] values [$];
    bit [31:0] value;
    int        latency [6];
    int        start;

    // read latency by partition
    for (int target = 1; target <= 5; target++) begin
      wait_cycles(20);
      config_read(target, target == 5 ? 8'h01 : 8'h06, value);
      latency[target] = model.last_read_cycle - model.last_check_cycle;
    end
    $display("CONFIG read latency by target: monitors %0d %0d %0d %0d, remap engine %0d", latency[1], latency[2],
             latency[3], latency[4], latency[5]);
    for (int target = 2; target <= 5; target++)
      if (latency[target] != latency[1])
        fail($sformatf("a read of target %0d takes %0d cycles from its check word, target 1 takes %0d", target,
                       latency[target], latency[1]));

    // back to back with the queue empty
    notify_mode = READY_LOW;
    wait_cycles(10);
    foreach (pair_targets[i]) begin
      packet_read(pair_targets[i], pair_addresses[i]);
      values.push_back(model.register_value(pair_targets[i], pair_addresses[i]));
    end
    packet_send();
    start = cycle;
    while ((config_queue.size() > 0 || model.reads.size() < 4 || config_ready !== 1'b1) && cycle < start + 200)
      @(posedge clk);
    if (cycle >= start + 200)
      fail("reads of monitors 3 and 0 did not complete with notify_ready low and the queue empty");
    wait_cycles(20);
    notify_words.delete();
    notify_types.delete();
    record_types = 1'b1;
    notify_mode = READY_HIGH;
    config_wait();
    wait_cycles(20);
    record_types = 1'b0;
    check_read_words("monitors 3 and 0 with the queue empty", pair_targets, pair_addresses, values);

    // back to back behind sixteen words, so the first takes the reserved entry
    values.delete();
    notify_mode = READY_LOW;
    wait_cycles(10);
    for (int packet = 0; packet < 4; packet++) begin
      for (int op = 0; op < 4; op++) begin
        packet_read(0, 8'h00);
        targets.push_back(0);
        addresses.push_back(8'h00);
        values.push_back(ID_VALUE);
      end
      packet_send();
    end
    foreach (pair_targets[i]) begin
      packet_read(pair_targets[i], pair_addresses[i]);
      targets.push_back(pair_targets[i]);
      addresses.push_back(pair_addresses[i]);
      values.push_back(model.register_value(pair_targets[i], pair_addresses[i]));
    end
    packet_send();
    packet_read(0, 8'h04);
    targets.push_back(0);
    addresses.push_back(8'h04);
    values.push_back(model.register_value(0, 8'h04));
    packet_send();
    wait_cycles(300);
    if (config_queue.size() != 4)
      fail($sformatf("%0d configuration words left with the reserved entry taken, the last packet's 4 expected",
                     config_queue.size()));
    notify_words.delete();
    notify_types.delete();
    record_types = 1'b1;
    notify_mode = READY_HIGH;
    config_wait();
    wait_cycles(20);
    record_types = 1'b0;
    check_read_words("monitors 3 and 0 behind a full queue", targets, addresses, values);
  endtask

  // Sends the staged packet so that its first write is carried out at the
  // top's registers at edge target, two edges before it reaches a partition
  task automatic top_write_at(int target);
    write_at(target + 2);
  endtask

  // An acknowledgment that reports on plane 0 accepted at edge accept, and the
  // staged packet's first write carried out at the top at edge top_edge
  task automatic event_and_top_write(bit [63:0] word, int accept, int top_edge);
    fork
      begin
        wait_cycle(accept);
        event_queue_push(0, word, 1'b1);
      end
      top_write_at(top_edge);
    join
    if (!event_history[accept % HISTORY_EDGES][0])
      fail($sformatf("event planned for edge %0d not taken there", accept));
  endtask

  // Each setting of the top at the edge at which it takes effect. A write
  // carried out at edge W loads the register at W. ENABLE governs the event
  // ports from W+2, POLICY and WINDOW the aggregator from W+2 (an entry's
  // age limit from W+3), and a new TIMEOUT the next packet, whose header
  // cannot be taken before W+1.
  task automatic config_edges();
    int top_edge;
    int accept;
    int first;
    section("configuration load edges");

    // ENABLE
    auto_paths[1].delete();
    auto_paths[1].push_back(200);
    event_auto[1] = 1'b1;
    wait_cycles(20);
    top_edge = cycle + 30;
    packet_write(0, 8'h01, 32'hD);
    top_write_at(top_edge);
    if (!event_history[(top_edge + 1) % HISTORY_EDGES][1] || event_history[(top_edge + 2) % HISTORY_EDGES][1])
      fail("ENABLE written at W: plane 1 must take events up to W+1 and none from W+2");
    top_edge = cycle + 30;
    packet_write(0, 8'h01, 32'hF);
    top_write_at(top_edge);
    if (event_history[(top_edge + 1) % HISTORY_EDGES][1] || !event_history[(top_edge + 2) % HISTORY_EDGES][1])
      fail("ENABLE written at W: plane 1 must take no event at W+1 and one at W+2");
    stop_traffic();
    event_queue_clear(1);

    // MASK with both bits of one plane: the policy bit is set and the list emptied
    config_write(0, 8'h07, 32'h404);
    expect_read(0, 8'h07, 32'h44, "MASK after a write that clears and sets plane 2");
    config_write(0, 8'h07, 32'h004);

    // POLICY from 4 to 3 with three counted entries on plane 0
    activate(0, 0, 15);
    insert_entries(16, 0);
    lossy_acks(0, 0, 3);
    wait_marked(0);
    wait_cycles(30);
    watch_entry(model.pick_valid(-1, 0), cycle);
    wait_cycles(8);
    top_edge = cycle + 30;
    packet_write(0, 8'h04, 3);
    top_write_at(top_edge);
    wait_cycles(20);
    if (watch_first != top_edge + 2)
      fail($sformatf("POLICY written at W met the policy for lookups from W+%0d, W+2 specified",
                     watch_first - top_edge));
    watch_handle = -1;
    lookup_mode = LOOKUP_NONE;
    wait_cycles(12);
    config_write(0, 8'h07, 32'h001);

    // WINDOW of 20 written against two reports 20 edges apart, with POLICY
    // 2. In force at the edge before the second entry is written, it lets the
    // first one expire at that edge. Written one edge later, it leaves both
    // entries counted and the plane masked.
    config_write(0, 8'h04, 2);
    for (int late = 0; late < 2; late++) begin
      insert_entries(8, 0);
      watch_entry(model.pick_valid(-1, 0), cycle);
      wait_cycles(8);
      accept = cycle + 40;
      packet_write(0, 8'h05, 20);
      fork
        begin
          wait_cycle(accept - 20);
          event_queue_push(0, ack_word(3 + 2 * late, 100, 60), 1'b0);
        end
        event_and_top_write(ack_word(4 + 2 * late, 100, 60), accept, accept + 6 + late);
      join
      if (!event_history[(accept - 20) % HISTORY_EDGES][0])
        fail("first acknowledgment of the WINDOW case not taken at its edge");
      wait_cycles(20);
      if (late == 0 && watch_first >= 0)
        fail("WINDOW of 20 written at W left an entry of age 20 valid at W+3, the edge of a second report");
      if (late == 1 && watch_first != accept + 9)
        fail($sformatf("WINDOW written one edge later: the policy changed lookups from e+%0d, e+9 expected",
                       watch_first - accept));
      watch_handle = -1;
      lookup_mode = LOOKUP_NONE;
      wait_cycles(12);
      config_write(0, 8'h05, 8192);
      config_write(0, 8'h07, 32'h001);
    end
    config_write(0, 8'h04, 4);

    // TIMEOUT of 5: the packet right behind the write times out on a gap of
    // 6 cycles, and the next one passes with a gap of 5
    first = model.error_count;
    packet_write(0, 8'h08, 5);
    packet_send();
    raw_word(packet_header(1));
    raw_word({1'b1, 11'd0, 4'd0, 8'd0, 8'h04}, 5);
    raw_word(32'd7);
    config_wait();
    if (!config_history[(model.last_check_cycle + 3) % HISTORY_EDGES])
      fail("the header behind a TIMEOUT write was not taken at W+1");
    wait_cycles(20);
    raw_word(packet_header(1));
    raw_word({1'b1, 11'd0, 4'd0, 8'd0, 8'h04}, 4);
    raw_word(32'd6);
    raw_word(~(packet_header(1) ^ {1'b1, 11'd0, 4'd0, 8'd0, 8'h04} ^ 32'd6));
    config_wait();
    expect_read(0, 8'h04, 6, "POLICY written by a packet with a gap of TIMEOUT cycles");
    if (model.error_count != first + 1)
      fail($sformatf("%0d time-outs after TIMEOUT 5, 1 intended", model.error_count - first));
    config_write(0, 8'h08, 1024);
    config_write(0, 8'h04, 4);
    section_end();
  endtask

  // HOLD at its edge: a heartbeat report of a path active on plane 0 alone
  // waits under a HOLD of 5,000. HOLD written at W is in force from W+2, so
  // the entry is chosen at W+3 and counted at W+6, and with POLICY 1 the
  // lookups accepted from W+6 see plane 0 masked.
  task automatic config_hold_edge();
    int top_edge;
    int start;
    section("configuration HOLD edge");
    packet_write(0, 8'h04, 1);
    packet_write(0, 8'h06, 5000);
    packet_send();
    packet_write(1, 8'h09, 1);
    packet_send();
    config_wait();
    activate(0, 20, 20);
    insert_entries(16, 0);
    config_write(0, 8'h03, 64);
    start = cycle;
    while (!model.planes[0].heartbeat_latch[20] && cycle < start + 600)
      @(posedge clk);
    if (!model.planes[0].heartbeat_latch[20])
      fail("path 20 of plane 0 never reported by the scanner");
    config_write(0, 8'h03, 0);
    wait_cycles(30);
    watch_entry(model.pick_valid(-1, 0), cycle);
    wait_cycles(8);
    top_edge = cycle + 30;
    packet_write(0, 8'h06, 10);
    top_write_at(top_edge);
    wait_cycles(30);
    if (watch_first != top_edge + 6)
      fail($sformatf("HOLD written at W counted a ripe report for lookups from W+%0d, W+6 specified",
                     watch_first - top_edge));
    watch_handle = -1;
    lookup_mode = LOOKUP_NONE;
    wait_cycles(12);
    section_end();
  endtask

  // SWEEP
  task automatic clear_at(bit [3:0] planes_to_clear, int copies_cycle);
    wait_cycle(copies_cycle - model.config_latency - 6);
    packet_write(0, 8'h07, 32'(planes_to_clear));
    packet_send();
    config_wait();
    if (model.last_check_cycle + model.config_latency + 3 != copies_cycle)
      fail($sformatf("planes %04b cleared in the copies at %0d, planned at %0d", planes_to_clear,
                     model.last_check_cycle + model.config_latency + 3, copies_cycle));
  endtask

  // SWEEPS reads one after another from 24 cycles before the end of a sweep to 16 after it
  task automatic sweeps_around(int end_cycle);
    wait_cycle(end_cycle - 24);
    while (cycle < end_cycle + 16) begin
      packet_read(5, 8'h04);
      packet_send();
      config_wait();
    end
  endtask

  // Index that the sweep visits in the cycle after edge x
  function automatic int sweep_index(int x);
    return ((x - release_cycle - 2) % model.bank_size + model.bank_size) % model.bank_size;
  endfunction

  // Reads every entry of the table through PROBE, two a packet. A probe
  // answers only as the sweep passes its index, so each one names an index
  // that the sweep reaches a few cycles after the read starts; one named too
  // late waits a whole lap. The first read of a packet starts about 16 cycles
  // after it is queued and the second about 8 after the first.
  task automatic probe_walk(string what);
    bit probed [8][256];
    int left = 8 * model.bank_size;
    int start = cycle;
    int index;
    int bank;
    foreach (probed[b, i])
      probed[b][i] = 1'b0;
    while (left > 0 && cycle < max_cycles) begin
      index = sweep_index(cycle + 17);
      for (int k = 0; k < 2 && left > 0; k++) begin
        bank = -1;
        for (int step = 0; step < model.bank_size && bank < 0; step++) begin
          for (int b = 7; b >= 0; b--)
            if (!probed[b][index])
              bank = b;
          if (bank < 0)
            index = (index + 1) % model.bank_size;
        end
        probed[bank][index] = 1'b1;
        left--;
        packet_write(5, 8'h02, 32'(bank * 256 + index));
        packet_read(5, 8'h03);
        index = (index + 9) % model.bank_size;
      end
      packet_send();
      config_wait();
    end
    $display("PROBE %s: %0d entries in %0d cycles", what, 8 * model.bank_size, cycle - start);
  endtask

  // Up to three inserts on a plane that fails, written at edges m+first,
  // m+first+1 and m+first+2 around the mask change at m, each into the entry that
  // the sweep visits in the cycle after edge (write - lag). A lag of 1 puts the
  // sweep's rewrite at the insert's write edge, a lag of 0 makes the visit read
  // the entry at that edge. Every bank but the targets is full, so the round robin
  // places insert k in target k. The mask is cleared at m + RANGE_DEPTH/8, the
  // sweep's last rewrite, and the table or the targets are then looked up on the
  // bare column.
  task automatic pointer_inserts(int plane, int first, int lag, int count = 3, bit whole_table = 1'b1);
    int        start;
    int        gain;
    int        slots [3];
    int        accept [3];
    if (model.valid_count != model.depth || model.inserts_pending() || model.mask_register != 0)
      fail("pointer inserts need a full table and a clear mask");
    start = cycle + 30;
    gain = start + 3 + model.config_latency + 3;
    for (int k = 0; k < count; k++) begin
      accept[k] = gain + first + k - 2;
      slots[k] = ((model.last_bank + 1 + k) % 8) * 256 + sweep_index(gain + first + k - lag);
      if (!model.column_valid[slots[k]])
        fail($sformatf("pointer insert target %03x is not valid before its release", slots[k]));
      lookup_queue.push_back(lookup_word(slots[k], 0, 1'b1));
    end
    wait_cycle(start);
    packet_write(0, 8'h07, 32'h100 << plane);
    packet_send();
    wait_cycle(accept[0]);
    for (int k = 0; k < count; k++)
      insert_queue.push_back({2'(plane), 16'(k), 14'd64, 32'(1000 * k)});
    wait_cycle(accept[count - 1] + 8);
    if (model.last_check_cycle + model.config_latency + 3 != gain)
      fail($sformatf("mask change at %0d, planned at %0d", model.last_check_cycle + model.config_latency + 3, gain));
    for (int k = 0; k < count; k++)
      if (!handle_of_cycle.exists(accept[k]) || handle_of_cycle[accept[k]] != slots[k])
        fail($sformatf("pointer insert %0d not placed in %03x at cycle %0d", k, slots[k], accept[k]));
    $display("SWEEP plane %0d gained at %0d, %0d insert(s) from %0d into %03x", plane, gain, count,
             accept[0], slots[0]);
    clear_at(4'(1 << plane), gain + model.bank_size);
    if (whole_table) begin
      scan_table();
    end else begin
      for (int k = 0; k < count; k++)
        lookup_queue.push_back(lookup_word(slots[k], model.hit_sequence(slots[k], 1'b1), 1'b0));
      while (lookup_queue.size() > 0)
        @(posedge clk);
      wait_cycles(12);
    end
  endtask

  task automatic test_sweep();
    int        first_event;
    int        second_event;
    int        gain;
    int        start;
    int        sample [$];
    bit [31:0] value;
    max_cycles = 45000;
    calibrate();
    section("sweep R1");
    for (int plane = 0; plane < 4; plane++)
      activate(plane, 0, 7);
    fill_to(model.depth);
    probe_walk("full table");

    // R1: one bank read every cycle through the sweep
    lookup_bank = 2;
    lookup_mode = LOOKUP_BANK;
    wait_cycles(20);
    lossy_acks(1, 0, 4);
    wait_marked(1);
    gain = marked_cycle[1] + EVENT_TO_COPIES;
    clear_at(4'b0010, gain + model.bank_size);
    $display("SWEEP plane 1 gained at %0d, cleared at copies %0d", gain, model.last_check_cycle + model.config_latency + 3);
    lookup_mode = LOOKUP_NONE;
    scan_table();
    expect_read(5, 8'h04, {16'(model.bank_size), 16'd1}, "SWEEPS after one sweep");

    // R2: second failure while the sweep is at its last slot
    lossy_acks(3, 0, 3);
    wait_cycles(20);
    lookup_mode = LOOKUP_RANDOM;
    lossy_acks(0, 0, 4);
    wait_marked(0);
    first_event = marked_cycle[0];
    second_event = first_event + model.bank_size - 1;
    wait_cycle(second_event);
    event_queue_push(3, ack_word(3, 100, 60), 1'b1);
    wait_marked(3);
    if (marked_cycle[3] != second_event)
      fail($sformatf("second failure event taken at %0d, intended %0d", marked_cycle[3], second_event));

    // each plane is cleared at its own sweep bound, plane 0 while plane 3 is still masked
    clear_at(4'b0001, first_event + EVENT_TO_COPIES + model.bank_size);
    clear_at(4'b1000, marked_cycle[3] + EVENT_TO_COPIES + model.bank_size);
    lookup_mode = LOOKUP_NONE;
    scan_table();
    expect_read(5, 8'h04, {16'(model.bank_size), 16'd2}, "SWEEPS after a failure at the last slot");

    // R2: repeated set and clear of one plane within a lap, then a set that stays
    lookup_mode = LOOKUP_RANDOM;
    for (int round = 0; round < 6; round++) begin
      config_write(0, 8'h07, 32'h400);
      wait_cycles(model.bank_size / 2);
      config_write(0, 8'h07, 32'h004);
      wait_cycles(model.bank_size / 2 - 60);
    end
    config_write(0, 8'h07, 32'h400);
    wait_cycles(model.bank_size + 20);
    config_write(0, 8'h07, 32'h004);
    lookup_mode = LOOKUP_NONE;
    scan_table();
    expect_read(5, 8'h04, {16'(model.bank_size), 16'(model.sweep_count)}, "SWEEPS after repeated set and clear");
    if (model.sweep_count != 3)
      fail($sformatf("model counts %0d sweeps after set and clear, 3 intended", model.sweep_count));

    // separate sweeps for failures a lap apart
    config_write(0, 8'h07, 32'h200);
    gain = model.last_check_cycle + model.config_latency + 3;
    start = cycle;
    sweeps_around(gain + model.bank_size);
    wait_cycle(start + model.bank_size + 30);
    config_write(0, 8'h07, 32'h002);
    wait_cycles(20);
    config_write(0, 8'h07, 32'h800);
    wait_cycles(model.bank_size + 30);
    config_write(0, 8'h07, 32'h008);
    scan_table();
    expect_read(5, 8'h04, {16'(model.bank_size), 16'd5}, "SWEEPS after two separate sweeps");

    // R3: inserts every cycle through a sweep, on the plane that fails
    lookup_mode = LOOKUP_RELEASE;
    wait_cycles(model.depth / 3);
    lookup_mode = LOOKUP_NONE;
    wait_cycles(10);
    insert_plane = 2;
    insert_chance = 100;
    insert_auto = 1'b1;
    wait_cycles(model.bank_size);
    lossy_acks(2, 0, 4);
    wait_marked(2);
    gain = marked_cycle[2] + EVENT_TO_COPIES;
    wait_cycle(gain + model.bank_size + 10);
    insert_auto = 1'b0;
    insert_queue.delete();
    wait_inserts();
    for (int offset = -4; offset <= 4; offset++)
      if (handle_of_cycle.exists(gain + offset))
        sample.push_back(handle_of_cycle[gain + offset]);
    for (int i = 0; i < 4; i++)
      sample.push_back(model.pick_valid());
    $display("SWEEP %0d inserts around the mask change at %0d probed", sample.size(), gain);
    foreach (sample[i]) begin
      packet_write(5, 8'h02, 32'(sample[i]));
      packet_read(5, 8'h03);
      packet_send();
      config_wait();
      value = model.last_read_value;
      if (value[0] !== 1'b1 || value[2:1] == 2'd2)
        fail($sformatf("PROBE of handle %03x after the sweep reads %08x", sample[i], value));
    end
    clear_at(4'b0100, cycle + 10);
    scan_table();

    // a sweep under a release and an insert in every cycle
    lookup_mode = LOOKUP_RELEASE;
    insert_plane = -1;
    insert_auto = 1'b1;
    wait_cycles(50);
    packet_write(0, 8'h07, 32'h200);
    packet_send();
    config_wait();
    gain = model.last_check_cycle + model.config_latency + 3;
    clear_at(4'b0010, gain + model.bank_size);
    stop_traffic();
    insert_queue.delete();
    wait_inserts();
    wait_cycles(12);
    scan_table();

    // R3 and S5: inserts at the sweep pointer around a mask change
    fill_to(model.depth);
    pointer_inserts(1, 0, 1);
    pointer_inserts(3, -1, 0);

    // S5 in every bank: written at m under the old mask, moved by the visit after m
    for (int round = 0; round < 8; round++)
      pointer_inserts(round % 4, 0, 0, 1, 1'b0);
    release_at_rewrite(2);
    section_end();
    $display("FIGURE sweep_cycles %0d", model.last_sweep_cycles);
  endtask

  // A release at the sweep's rewrite edge wins. After the plane fails, one
  // entry on it in every bank is released by a lookup whose L2 edge is the
  // edge at which the sweep rewrites that entry, so every one of them must
  // miss afterwards.
  task automatic release_at_rewrite(int plane);
    int gain;
    int visit;
    int slot;
    int slots [8];
    int accept [8];
    packet_write(0, 8'h07, 32'h100 << plane);
    packet_send();
    config_wait();
    gain = model.last_check_cycle + model.config_latency + 3;
    visit = cycle + 8;
    for (int bank = 0; bank < 8; bank++) begin
      slots[bank] = -1;
      for (; visit < gain + model.bank_size - 1 && slots[bank] < 0; visit++) begin
        slot = bank * 256 + sweep_index(visit);
        if (model.column_valid[slot] && model.column_planes[slot] == 4'(1 << plane)) begin
          slots[bank] = slot;
          accept[bank] = visit - 1;
        end
      end
      if (slots[bank] < 0)
        fail($sformatf("no entry of bank %0d on plane %0d left in the lap", bank, plane));
    end
    for (int bank = 0; bank < 8; bank++)
      if (slots[bank] >= 0) begin
        wait_cycle(accept[bank]);
        lookup_queue.push_back(lookup_word(slots[bank], 0, 1'b1));
        wait_cycle(accept[bank] + 1);
        if (last_lookup_cycle != accept[bank])
          fail($sformatf("release of %03x taken at %0d, planned at %0d", slots[bank], last_lookup_cycle,
                         accept[bank]));
      end
    $display("SWEEP plane %0d gained at %0d, releases at the rewrite edges from %0d", plane, gain, accept[0] + 2);
    clear_at(4'(1 << plane), gain + model.bank_size);
    for (int bank = 0; bank < 8; bank++)
      if (slots[bank] >= 0)
        lookup_queue.push_back(lookup_word(slots[bank], 0, 1'b0));
    while (lookup_queue.size() > 0)
      @(posedge clk);
    wait_cycles(12);
  endtask

  // POLICY
  task automatic heartbeat_setup(string name, int policy_value, int first, int last);
    section(name, 1'b0);
    packet_write(0, 8'h02, 0);
    packet_write(0, 8'h03, 128);
    packet_write(0, 8'h04, policy_value);
    packet_write(0, 8'h06, 768);
    packet_send();
    packet_write(0, 8'h05, 4000);
    for (int plane = 0; plane < 3; plane++)
      packet_write(plane + 1, 8'h09, 2);
    packet_send();
    packet_write(4, 8'h09, 2);
    packet_send();
    config_wait();
    for (int plane = 0; plane < 4; plane++) begin
      activate(plane, first, last);
      for (int path = first; path <= last; path++)
        keep_alive[plane][path] = 1'b1;
    end
    keep_period = 40;
    insert_entries(64);
    lookup_mode = LOOKUP_RANDOM;
    wait_cycles(600);
  endtask

  // Paths are made inactive before their heartbeats stop, so the end of a section reports nothing
  task automatic heartbeat_end();
    for (int plane = 0; plane < 4; plane++)
      for (int word = 0; word < 8; word++)
        if (model.planes[plane].read_active(word) != 0) begin
          packet_write(plane + 1, word, 32'd0);
          if (packet_staging.size() == 8)
            packet_send();
        end
    if (packet_staging.size() > 0)
      packet_send();
    config_wait();
    section_end();
  endtask

  task automatic test_policy();
    int        stop;
    int        bound;
    bit [31:0] value;
    max_cycles = 26000;
    calibrate();

    // R5: one endpoint's heartbeats stop on all four planes, with a policy of one path
    heartbeat_setup("policy R5 endpoint", 1, 16, 19);
    stop = cycle;
    for (int plane = 0; plane < 4; plane++)
      keep_alive[plane][17] = 1'b0;
    bound = stop + 3 * 128 + 256 + 16 + 768 + 100;
    while (model.delivered_endpoints == 0 && cycle < bound)
      @(posedge clk);
    if (model.delivered_endpoints == 0)
      fail("no endpoint notification for path 17");
    wait_cycles(300);
    expect_read(0, 8'h07, 0, "MASK after an endpoint failure");
    heartbeat_end();

    // S1: planes 0 and 1 fail on paths active on every plane, together, and
    // plane 1 once plane 0 is masked
    for (int staggered = 0; staggered < 2; staggered++) begin
      heartbeat_setup(staggered ? "policy two planes staggered" : "policy two planes together", 4, 32, 35);
      stop = cycle;
      for (int path = 32; path <= 35; path++)
        keep_alive[0][path] = 1'b0;
      if (staggered) begin
        while (!model.mask_register[0] && cycle < stop + 3000)
          @(posedge clk);
        if (!model.mask_register[0])
          fail("plane 0 not masked by its own heartbeat reports");
        wait_cycles(40);
        stop = cycle;
      end
      for (int path = 32; path <= 35; path++)
        keep_alive[1][path] = 1'b0;
      wait_cycle(stop + 128 + 768 - 60);
      bound = cycle + 128 + 256 + 16 + 200 + 100;
      wait_cycle(bound);
      wait_cycles(400);
      expect_read(0, 8'h07, 32'h33, "MASK after planes 0 and 1 fail");
      heartbeat_end();
      if (model.last_mask_note != 4'b0011)
        fail("last mask notification does not show planes 0 and 1");
      if (model.delivered_endpoints != 0)
        fail("planes 0 and 1 failing were taken as an endpoint failure");
    end

    // S3: four endpoints stop with their last heartbeats skewed across planes
    heartbeat_setup("policy skewed endpoints", 4, 48, 55);
    for (int plane = 0; plane < 4; plane++) begin
      for (int path = 48; path <= 51; path++)
        keep_alive[plane][path] = 1'b0;
      wait_cycles(40);
    end
    stop = cycle;
    bound = stop + 3 * 128 + 256 + 16 + 768 + 200;
    while (model.delivered_endpoints < 4 && cycle < bound)
      @(posedge clk);
    if (model.delivered_endpoints < 4)
      fail($sformatf("%0d endpoint notifications of 4", model.delivered_endpoints));
    wait_cycles(300);
    expect_read(0, 8'h07, 0, "MASK after skewed endpoint failures");
    heartbeat_end();

    // S1: one path in every ACTIVE word is active on planes 0 to 2 and stops
    // on planes 1 and 2 alone, so plane 0's copy of ACTIVE decides, and it
    // must survive a later write of another register of every monitor
    section("policy three active planes", 1'b0);
    packet_write(0, 8'h02, 0);
    packet_write(0, 8'h03, 128);
    packet_write(0, 8'h05, 4000);
    packet_write(0, 8'h06, 768);
    packet_send();
    config_wait();
    for (int plane = 0; plane < 3; plane++)
      for (int word = 0; word < 8; word++) begin
        activate(plane, 32 * word + 2, 32 * word + 2);
        keep_alive[plane][32 * word + 2] = 1'b1;
      end
    for (int plane = 0; plane < 4; plane++) begin
      packet_write(plane + 1, 8'h08, 32'h0010_001A);
      packet_send();
    end
    config_wait();
    wait_cycles(600);
    for (int plane = 1; plane < 3; plane++)
      for (int word = 0; word < 8; word++)
        keep_alive[plane][32 * word + 2] = 1'b0;
    wait_cycles(3 * 128 + 256 + 40 + 768 + 300);
    expect_read(0, 8'h07, 32'h66, "MASK after planes 1 and 2 fail on paths that plane 0 keeps");
    if (model.delivered_endpoints != 0)
      fail("paths still alive on plane 0 were taken as endpoint failures");
    heartbeat_end();

    // R6: planes 0 to 2 masked, plane 3 meets its policy, then plane 0 is cleared
    section("policy R6");
    for (int plane = 0; plane < 4; plane++)
      activate(plane, 0, 7);
    insert_entries(64);
    lookup_mode = LOOKUP_RANDOM;
    for (int plane = 0; plane < 3; plane++) begin
      lossy_acks(plane, 0, 4);
      wait_marked(plane);
      wait_cycles(30);
    end
    wait_cycles(model.bank_size + 20);
    lossy_acks(3, 0, 4);
    wait_marked(3);
    wait_cycles(40);
    expect_read(0, 8'h07, 32'hF7, "MASK with plane 3 blocked");
    // every entry is on plane 3 now, and leaves it at the edge that clears plane 0
    watch_entry(model.pick_valid(-1, 3), 0);
    wait_cycles(8);
    config_write(0, 8'h07, 32'h001);
    wait_cycles(20);
    if (watch_first != model.last_check_cycle + model.config_latency)
      fail($sformatf("plane 3 masked for lookups from cycle %0d, the clear acts at %0d", watch_first,
                     model.last_check_cycle + model.config_latency));
    watch_handle = -1;
    expect_read(0, 8'h07, 32'hEE, "MASK after plane 0 is cleared");
    lookup_mode = LOOKUP_RANDOM;
    wait_cycles(100);
    section_end();

    // R5: K paths on one plane meet the 13-cycle bound
    for (int count = 4; count <= 8; count += 4) begin
      section($sformatf("policy %0d paths", count));
      config_write(0, 8'h04, count);
      activate(2, 0, 15);
      insert_entries(48);
      lookup_mode = LOOKUP_RANDOM;
      detect(2, count, 0);
      lookup_mode = LOOKUP_RANDOM;
      wait_cycles(50);
      section_end();
    end

    // reports of one cycle resolve in plane order
    section("policy plane order");
    for (int plane = 0; plane < 4; plane++)
      activate(plane, 0, 7);
    insert_entries(64);
    lookup_mode = LOOKUP_RANDOM;
    lossy_acks(0, 0, 4);
    lossy_acks(1, 0, 4);
    wait_marked(1);
    wait_cycles(20);
    lossy_acks(2, 0, 4);
    lossy_acks(3, 0, 4);
    wait_marked(3);
    wait_cycles(40);
    expect_read(0, 8'h07, 32'hF7, "MASK after planes 2 and 3 fail in one cycle");
    section_end();
    active_copy_edge();
    clear_at_report();
    $display("FIGURE detect_latency %0d", detect_latency_max);
  endtask

  // The aggregator's copy of ACTIVE at an endpoint decision. Path 60 is
  // active on planes 0 and 1, and without heartbeats both scanners report it
  // at one edge r, so both lists write it at r+2. Plane 0's entry is chosen at
  // s = r+2+HOLD+1 and reads the copies as they stand after s. The copy of
  // plane 1's ACTIVE bit, loaded one edge before the monitor's own register,
  // is cleared at s, when the decision sees the path inactive there and plane
  // 0's report counts (POLICY 1 masks plane 0), or at s+1, when it sees the
  // path active and reported on plane 1, an endpoint failure.
  task automatic active_copy_edge();
    int path = 60;
    int reported;
    int decision;
    int start;
    for (int late = 0; late < 2; late++) begin
      section(late ? "policy ACTIVE copy after a decision" : "policy ACTIVE copy at a decision");
      packet_write(0, 8'h04, 1);
      packet_write(0, 8'h05, 4000);
      packet_write(0, 8'h06, 300);
      packet_send();
      packet_write(1, 8'h09, 2);
      packet_write(2, 8'h09, 2);
      packet_write(1, path / 32, 32'h1 << (path % 32));
      packet_write(2, path / 32, 32'h1 << (path % 32));
      packet_send();
      config_wait();
      config_write(0, 8'h03, 128);
      start = cycle;
      while (!model.planes[0].heartbeat_latch[path] && cycle < start + 1500)
        @(posedge clk);
      reported = cycle - 1;
      if (!model.planes[0].heartbeat_latch[path] || !model.planes[1].heartbeat_latch[path])
        fail($sformatf("path %0d not reported on planes 0 and 1 at one edge", path));
      config_write(0, 8'h03, 0);
      decision = reported + 2 + 300 + 1;
      packet_write(2, path / 32, 32'd0);
      write_at(decision + 1 + late);
      wait_cycle(decision + 40);
      expect_read(0, 8'h07, late ? 32'h00 : 32'h11,
                  $sformatf("MASK after the ACTIVE copy changed at s+%0d of a decision", late));
      if (model.produced_endpoints != 1)
        fail($sformatf("%0d endpoint failures in the model, 1 intended", model.produced_endpoints));
      section_end();
    end
  endtask

  // A MASK clear of plane 0 at the edge at which a report enters plane 0's
  // list (e+9) wins, and the report is not written. One edge earlier the
  // report enters the emptied list, and with POLICY 1 it masks the plane.
  task automatic clear_at_report();
    int accept;
    section("policy MASK clear at a report");
    config_write(0, 8'h04, 1);
    activate(0, 0, 7);
    for (int late = 0; late < 2; late++) begin
      packet_write(0, 8'h07, 32'h1);
      accept = cycle + 40;
      event_and_top_write(ack_word(2 + late, 100, 60), accept, accept + 7 + late);
      wait_cycles(30);
      expect_read(0, 8'h07, late ? 32'h00 : 32'h11,
                  $sformatf("MASK after a clear at e+%0d of a report that enters the list at e+9", 8 + late));
      config_write(0, 8'h07, 32'h1);
    end
    section_end();
  endtask

  // MONITOR
  task automatic monitor_acks(int plane, int path, int sends, int losses, int count = 1);
    for (int i = 0; i < count; i++)
      event_queue_push(plane, ack_word(path, sends, losses), 1'b0);
    while (event_queue_size(plane) > 0)
      @(posedge clk);
    wait_cycles(12);
  endtask

  task automatic expect_reports(int plane, int count, string what);
    if (model.planes[plane].reports != count)
      fail($sformatf("%s: model counts %0d reports on plane %0d, %0d intended", what,
                     model.planes[plane].reports, plane, count));
    expect_read(plane + 1, 8'h0B, count, what);
  endtask

  task automatic test_monitor();
    int        activation;
    int        heartbeat_cycle;
    int        rearm_cycle;
    int        first;
    max_cycles = 24000;
    calibrate();

    // R4: a clean history does not hide a lossy window
    section("monitor R4 and saturation");
    config_write(0, 8'h04, 8);
    for (int plane = 0; plane < 4; plane++)
      activate(plane, 0, 63);
    monitor_acks(0, 5, 250, 0, 40);
    expect_reports(0, 0, "after 10,000 clean sends");
    monitor_acks(0, 5, 10, 5, 10);
    expect_reports(0, 1, "after 100 sends with 50 lost");

    // sends halve above 255
    config_write(2, 8'h08, 32'h0010_0000);
    monitor_acks(1, 20, 255, 0);
    monitor_acks(1, 20, 1, 1);
    expect_reports(1, 0, "sends halved at 256");
    monitor_acks(1, 20, 1, 1);
    expect_reports(1, 1, "loss after halving");

    // minimum sends in the window
    monitor_acks(1, 21, 15, 1);
    expect_reports(1, 1, "below the minimum sends");
    monitor_acks(1, 21, 1, 0);
    expect_reports(1, 2, "at the minimum sends");

    // losses saturate at 127
    config_write(3, 8'h08, 32'h0010_007F);
    monitor_acks(2, 30, 200, 99);
    expect_reports(2, 0, "99 of 200 lost");
    monitor_acks(2, 30, 55, 55);
    expect_reports(2, 1, "losses saturated");
    monitor_acks(2, 30, 1, 0);
    monitor_acks(2, 30, 2, 2);
    expect_reports(2, 2, "report again after recovery");

    // losses above sends are taken as sends
    config_write(4, 8'h08, 32'h0010_007F);
    monitor_acks(3, 40, 100, 40);
    monitor_acks(3, 40, 10, 30);
    expect_reports(3, 0, "losses above sends");
    monitor_acks(3, 40, 10, 10);
    expect_reports(3, 1, "after losses above sends");

    // events of reserved kinds and inactive paths change nothing
    event_queue_push(0, {2'd2, 6'd0, 8'd5, 32'd0, 8'd200, 8'd200}, 1'b0);
    event_queue_push(0, {2'd3, 6'd0, 8'd6, 32'd0, 8'd200, 8'd200}, 1'b0);
    monitor_acks(0, 100, 200, 200);
    expect_reports(0, 1, "reserved kinds and an inactive path");
    section_end();

    // R12: a path silent for eight epochs or more brings no old counts back
    section("monitor epoch wrap", 1'b0);
    packet_write(0, 8'h03, 0);
    packet_write(0, 8'h02, 64);
    packet_write(0, 8'h04, 8);
    packet_send();
    config_wait();
    activate(0, 0, 15);
    monitor_acks(0, 9, 200, 100);
    monitor_acks(0, 10, 200, 100);
    monitor_acks(0, 11, 200, 100);
    expect_reports(0, 3, "three lossy paths");
    config_write(1, 8'h0A, 1);
    first = cycle;
    wait_cycle(first + 224);
    monitor_acks(0, 10, 20, 0);
    wait_cycle(first + 608);
    monitor_acks(0, 9, 20, 0);
    wait_cycle(first + 1056);
    monitor_acks(0, 11, 20, 0);
    expect_reports(0, 4, "after 3, 9 and 16 epochs of silence");
    section_end();

    // S2: paths activated after more ticks than the limit
    section("monitor activation", 1'b0);
    packet_write(0, 8'h02, 0);
    packet_write(0, 8'h03, 100);
    packet_write(0, 8'h04, 8);
    packet_send();
    config_wait();
    wait_cycles(700);
    packet_write(1, 8'h03, 32'h0000_00F0);
    packet_send();
    config_wait();
    activation = model.partition_edge();
    wait_cycle(activation + 3 * 100 + 256 + 150);
    for (int path = 100; path <= 103; path++) begin
      if (report_arrival[0][path] < 0)
        fail($sformatf("path %0d not reported after activation", path));
      else if (report_arrival[0][path] <= activation + 200)
        fail($sformatf("path %0d reported %0d cycles after activation, before its limit", path,
                       report_arrival[0][path] - activation));
    end

    // recovery by a heartbeat, then REARM
    report_arrival[0][100] = -1;
    event_queue_push(0, heartbeat_word(100), 1'b0);
    wait_cycles(2);
    heartbeat_cycle = cycle;
    wait_cycle(heartbeat_cycle + 5 * 100 + 256 + 100);
    if (report_arrival[0][100] < 0 || report_arrival[0][100] <= heartbeat_cycle + 200)
      fail("path 100 not reported again in its window after a heartbeat");
    for (int path = 100; path <= 103; path++)
      report_arrival[0][path] = -1;
    config_write(1, 8'h0A, 1);
    rearm_cycle = cycle;
    wait_cycles(256 + 200);
    for (int path = 100; path <= 103; path++)
      if (report_arrival[0][path] < 0)
        fail($sformatf("path %0d not reported again after REARM", path));
    quiesce();
    expect_reports(0, 9, "heartbeat reports");
    section_end();

    loss_sweep();
    heartbeat_sweep();
    report_overflow();
    write_edges();
    heartbeat_rearm_edge();
    heartbeat_tick_edge();
    epoch_tick_edge();
  endtask

  // Heartbeats at the edge of a heartbeat tick. HB_PERIOD of 20 written at W
  // restarts the tick counter, so the first tick reaches the ages at W+24.
  // With HB_LIMIT 1 and every path freshly active, a heartbeat at that edge
  // wins and keeps its path's age at 0, while a heartbeat one edge earlier
  // is followed by the tick. Every other path is reported in the next lap,
  // so a heartbeat that also clears a path one bit away shows as a missing
  // report. The path that takes the heartbeat at the tick moves over the
  // rows from round to round, differently on each plane.
  task automatic heartbeat_tick_edge();
    int at_tick [4][4] = '{'{12, 129, 230, 71}, '{97, 38, 163, 250}, '{200, 245, 66, 140}, '{175, 90, 3, 33}};
    int top_edge;
    int tick;
    section("monitor heartbeat at a tick");
    packet_write(0, 8'h05, 0);
    packet_send();
    for (int plane = 0; plane < 4; plane++)
      packet_write(plane + 1, 8'h09, 1);
    packet_send();
    config_wait();
    for (int round = 0; round < 4; round++) begin
      for (int value = 0; value < 2; value++)
        for (int plane = 0; plane < 4; plane++) begin
          for (int word = 0; word < 8; word++)
            packet_write(plane + 1, word, value ? 32'hFFFF_FFFF : 32'd0);
          while (packet_staging.size() > 0) begin
            bit [31:0] rest [$];
            while (packet_staging.size() > 8)
              rest.push_front(packet_staging.pop_back());
            packet_send();
            packet_staging = rest;
          end
        end
      config_wait();
      top_edge = cycle + 30;
      tick = top_edge + 24;
      packet_write(0, 8'h03, 20);
      fork
        top_write_at(top_edge);
        begin
          wait_cycle(tick - 5);
          for (int plane = 0; plane < 4; plane++) begin
            event_queue_push(plane, heartbeat_word(at_tick[round][plane] ^ 1), 1'b0);
            event_queue_push(plane, heartbeat_word(at_tick[round][plane]), 1'b0);
          end
        end
      join
      packet_write(0, 8'h03, 0);
      top_write_at(tick + 5);
      for (int plane = 0; plane < 4; plane++)
        if (!event_history[(tick - 5) % HISTORY_EDGES][plane] || !event_history[(tick - 4) % HISTORY_EDGES][plane])
          fail($sformatf("heartbeats of plane %0d not taken at the tick edge less 5 and 4", plane));
      wait_cycle(tick + 256 + 40);
      for (int plane = 0; plane < 4; plane++)
        expect_reports(plane, 255 * (round + 1),
                       $sformatf("round %0d, path %0d heartbeat at the tick edge and path %0d one edge earlier", round,
                                 at_tick[round][plane], at_tick[round][plane] ^ 1));
    end
    for (int plane = 0; plane < 4; plane++)
      for (int word = 0; word < 8; word++) begin
        packet_write(plane + 1, word, 32'd0);
        if (packet_staging.size() == 8)
          packet_send();
      end
    config_wait();
    section_end();
  endtask

  // Acknowledgments at the edge of an epoch tick. EPOCH_PERIOD of 40 written
  // at W puts the first tick at W+44. Path 40 is updated at that edge, in the
  // epoch before the tick and with an epoch age of 1 after it, and path 41
  // one edge later, in the new epoch with an age of 0. Both updates carry 15
  // lost of 15, below the minimum sends. After seven more ticks a clean send
  // finds path 40's slot expired and path 41's still in the window, so only
  // path 41 crosses the threshold.
  task automatic epoch_tick_edge();
    int top_edge;
    int tick;
    section("monitor epoch at a tick");
    config_write(0, 8'h05, 0);
    for (int plane = 0; plane < 4; plane++)
      activate(plane, 40, 41);
    top_edge = cycle + 30;
    tick = top_edge + 44;
    packet_write(0, 8'h02, 40);
    fork
      top_write_at(top_edge);
      begin
        wait_cycle(tick - 4);
        for (int plane = 0; plane < 4; plane++) begin
          event_queue_push(plane, ack_word(40, 15, 15), 1'b0);
          event_queue_push(plane, ack_word(41, 15, 15), 1'b0);
        end
      end
    join
    wait_cycle(tick);
    for (int plane = 0; plane < 4; plane++)
      if (!event_history[(tick - 4) % HISTORY_EDGES][plane] || !event_history[(tick - 3) % HISTORY_EDGES][plane])
        fail($sformatf("acknowledgments of plane %0d not taken at the tick edge less 4 and 3", plane));
    wait_cycle(tick + 7 * 40 + 2);
    for (int plane = 0; plane < 4; plane++) begin
      event_queue_push(plane, ack_word(40, 1, 0), 1'b0);
      event_queue_push(plane, ack_word(41, 1, 0), 1'b0);
    end
    wait_events();
    config_write(0, 8'h02, 0);
    for (int plane = 0; plane < 4; plane++)
      expect_reports(plane, 1, "updates at an epoch tick and one edge after it, seven ticks later");
    section_end();
  endtask

  // Sends the staged packet so that its first write reaches its partition at
  // edge target. The check word follows the header at send + words + 1, and
  // the write reaches the partition config_latency + 1 edges after it.
  task automatic write_at(int target);
    int send = target - packet_staging.size() - 2 - model.config_latency;
    if (send < cycle)
      fail($sformatf("write planned for edge %0d is already too late at cycle %0d", target, cycle));
    wait_cycle(send);
    packet_send();
    config_wait();
    if (model.partition_edge() != target)
      fail($sformatf("write reached its partition at %0d, planned at %0d", model.partition_edge(), target));
  endtask

  // An event accepted at e and the staged packet's first write landing at e + offset
  task automatic event_against_write(int plane, bit [63:0] word, int offset);
    int accept = cycle + 30;
    int start;
    marked_cycle[plane] = -1;
    fork
      begin
        wait_cycle(accept);
        event_queue_push(plane, word, 1'b1);
      end
      write_at(accept + offset);
    join
    start = cycle;
    while (marked_cycle[plane] < 0 && cycle < start + 100)
      @(posedge clk);
    if (marked_cycle[plane] != accept)
      fail($sformatf("event on plane %0d accepted at %0d, planned at %0d", plane, marked_cycle[plane], accept));
    wait_cycles(20);
  endtask

  // Writes that land around the edges at which an event reads ACTIVE and
  // LOSS, and REARM at the edge of a loss report. Each acknowledgment takes a
  // path of its own unless it builds on the one before.
  task automatic write_edges();
    int        reported;
    int        path;
    int        offsets [3] = '{2, 3, 7};
    bit [31:0] bits;
    section("monitor write edges");
    config_write(0, 8'h05, 0);   // reports never enter the lists
    activate(0, 200, 202);
    activate(1, 210, 211);
    activate(2, 220, 222);

    // LOSS threshold 26 in place of 50 from e+4, e+5 and e+6 of an
    // acknowledgment of 15 lost in 100, which crosses 26 and not 50
    config_write(1, 8'h08, 32'h0010_0032);
    for (int offset = 4; offset <= 6; offset++) begin
      reported = model.planes[0].reports;
      packet_write(1, 8'h08, 32'h0010_001A);
      event_against_write(0, ack_word(196 + offset, 100, 15), offset);
      expect_reports(0, reported + (offset <= 5 ? 1 : 0),
                     $sformatf("LOSS threshold 26 from e+%0d, compare on LOSS between e+5 and e+6", offset));
      config_write(1, 8'h08, 32'h0010_0032);
    end

    // REARM at the edge of a first report
    reported = model.planes[1].reports;
    packet_write(2, 8'h0A, 1);
    event_against_write(1, ack_word(210, 50, 30), 7);
    expect_reports(1, reported + 1, "REARM at the edge of a loss report");
    monitor_acks(1, 210, 50, 30);
    expect_reports(1, reported + 2, "crossing after a REARM at the edge of the report");

    // REARM at the edge of a crossing whose latch is set
    monitor_acks(1, 211, 50, 30);
    reported = model.planes[1].reports;
    packet_write(2, 8'h0A, 1);
    event_against_write(1, ack_word(211, 50, 30), 7);
    expect_reports(1, reported, "REARM at the edge of a crossing with its latch set");
    monitor_acks(1, 211, 50, 30);
    expect_reports(1, reported + 1, "crossing after a REARM at the edge of a latched crossing");

    // ACTIVE cleared at e+2, e+3 and e+7 of a crossing acknowledgment
    foreach (offsets[i]) begin
      path = 220 + i;
      reported = model.planes[2].reports;
      bits = model.planes[2].read_active(path / 32);
      bits[path % 32] = 1'b0;
      packet_write(3, path / 32, bits);
      event_against_write(2, ack_word(path, 100, 60), offsets[i]);
      expect_reports(2, reported + (offsets[i] >= 3 ? 1 : 0),
                     $sformatf("ACTIVE cleared at e+%0d, read between e+2 and e+3", offsets[i]));
    end
    section_end();
  endtask

  // REARM at the edge at which the scanner reports a silent path, whose
  // latch the first REARM has cleared. The path is reported again one lap
  // later, and the report of that lap sets the latch for good.
  task automatic heartbeat_rearm_edge();
    int path = 77;
    int first;
    int start;
    section("monitor REARM at a heartbeat report", 1'b0);
    packet_write(0, 8'h02, 0);
    packet_write(0, 8'h03, 64);
    packet_write(0, 8'h05, 0);
    packet_send();
    packet_write(4, 8'h09, 1);
    packet_send();
    config_wait();
    activate(3, path, path);
    start = cycle;
    while (!model.planes[3].heartbeat_latch[path] && cycle < start + 1000)
      @(posedge clk);
    if (!model.planes[3].heartbeat_latch[path])
      fail($sformatf("path %0d never reported by the scanner", path));
    first = cycle - 1;
    config_write(4, 8'h0A, 1);
    packet_write(4, 8'h0A, 1);
    write_at(first + 256);
    wait_cycle(first + 512 + 40);
    expect_reports(3, 3, "REARM at the edge of a heartbeat report");
    wait_cycle(first + 768 + 40);
    expect_reports(3, 3, "a lap after the report that follows a REARM at a report edge");
    section_end();
  endtask

  // Every path of every plane, with an epoch every 50 cycles. A lossy
  // acknowledgment reports each path, and after nine epochs of silence the
  // path takes 20 clean sends, then 14 clean and 15 with 5 lost in a random
  // order within blocks of four paths, so that the reads meet each forwarding
  // stage. The last acknowledgment crosses the threshold by 6 in 1,280
  // (5 x 256 against 26 x 49), so one send more or a stale slot hides its report.
  task automatic loss_sweep();
    int order [8];
    int seen [4];
    int swap;
    int position;
    section("monitor loss sweep");
    packet_write(0, 8'h02, 50);
    packet_write(0, 8'h05, 0);
    packet_send();
    config_wait();
    for (int plane = 0; plane < 4; plane++)
      activate(plane, 0, 255);
    for (int plane = 0; plane < 4; plane++)
      for (int path = 0; path < 256; path++)
        event_queue_push(plane, ack_word(path, 200, 100), 1'b0);
    wait_cycles(256 + 9 * 50 + 60);
    for (int block = 0; block < 64; block++)
      for (int plane = 0; plane < 4; plane++) begin
        for (int i = 0; i < 4; i++) begin
          event_queue_push(plane, ack_word(4 * block + i, 20, 0), 1'b0);
          order[2 * i] = i;
          order[2 * i + 1] = i;
          seen[i] = 0;
        end
        for (int i = 7; i > 0; i--) begin
          position = $urandom % (i + 1);
          swap = order[i];
          order[i] = order[position];
          order[position] = swap;
        end
        foreach (order[i]) begin
          if (seen[order[i]] == 0)
            event_queue_push(plane, ack_word(4 * block + order[i], 14, 0), 1'b0);
          else
            event_queue_push(plane, ack_word(4 * block + order[i], 15, 5), 1'b0);
          seen[order[i]]++;
        end
      end
    while (event_queue_size(0) > 0 || event_queue_size(1) > 0 || event_queue_size(2) > 0 ||
           event_queue_size(3) > 0)
      @(posedge clk);
    wait_cycles(20);
    for (int plane = 0; plane < 4; plane++)
      expect_reports(plane, 512, "loss sweep");
    section_end();
  endtask

  // Heartbeats for every path of every plane, then those with an odd number of
  // ones stop, so that a path and every path one bit away differ, then the rest
  task automatic heartbeat_sweep();
    section("monitor heartbeat sweep", 1'b0);
    packet_write(0, 8'h02, 0);
    packet_write(0, 8'h03, 200);
    packet_write(0, 8'h05, 0);
    packet_send();
    config_wait();
    for (int plane = 0; plane < 4; plane++)
      for (int path = 0; path < 256; path++)
        keep_alive[plane][path] = 1'b1;
    keep_period = 260;
    wait_cycles(300);
    for (int plane = 0; plane < 4; plane++)
      activate(plane, 0, 255);
    wait_cycles(900);
    for (int plane = 0; plane < 4; plane++)
      expect_reports(plane, 0, "heartbeats kept on every path");
    for (int plane = 0; plane < 4; plane++)
      for (int path = 0; path < 256; path++)
        if ($countones(path[7:0]) % 2 == 1)
          keep_alive[plane][path] = 1'b0;
    wait_cycles(3 * 200 + 256 + 260);
    for (int plane = 0; plane < 4; plane++)
      expect_reports(plane, 128, "heartbeats of odd paths stopped");
    for (int plane = 0; plane < 4; plane++)
      for (int path = 0; path < 256; path++)
        keep_alive[plane][path] = 1'b0;
    wait_cycles(3 * 200 + 256 + 260);
    for (int plane = 0; plane < 4; plane++)
      expect_reports(plane, 256, "every heartbeat stopped");
    keep_period = 40;
    heartbeat_end();
  endtask

  // R7: twenty reports meet a held queue, which takes eleven, so that six
  // words stay free for the status sources
  task automatic report_overflow();
    int unsigned delivered;
    int unsigned dropped;
    bit [31:0]   value;
    section("monitor report overflow");
    config_write(0, 8'h05, 0);
    activate(0, 0, 31);
    notify_mode = READY_LOW;
    wait_cycles(5);
    delivered = model.delivered_report_words;
    lossy_acks(0, 0, 20);
    wait_marked(0);
    wait_cycles(40);
    notify_mode = READY_HIGH;
    wait_cycles(60);
    if (model.delivered_report_words - delivered != 11)
      fail($sformatf("%0d of 20 report words delivered after a held queue, 11 expected",
                     model.delivered_report_words - delivered));
    config_read(0, 8'h0D, value);
    if (value != 9)
      fail($sformatf("DROPPED reads %0d after 20 reports into a held queue, 9 expected", value));
    section_end();
  endtask

  // PATHS
  int path_order [4][256];
  bit path_crossing [4][256];
  int path_silence [4][256];
  int path_second_sends [4][256];
  int path_second_losses [4][256];
  int path_third_sends [4][256];
  int path_third_losses [4][256];

  function automatic void shuffle_paths(int plane);
    int position;
    int swap;
    for (int path = 0; path < 256; path++)
      path_order[plane][path] = path;
    for (int i = 255; i > 0; i--) begin
      position = $urandom % (i + 1);
      swap = path_order[plane][i];
      path_order[plane][i] = path_order[plane][position];
      path_order[plane][position] = swap;
    end
  endfunction

  // Window sums that the next acknowledgment of a path will start from, with its expired slots cleared
  function automatic void window_state(int plane, int path, output int send_sum, output int loss_sum,
                                       output int current_sends, output int current_losses);
    int age = model.planes[plane].epoch_age[path];
    int epoch = model.epoch_number;
    bit expired;
    send_sum = 0;
    loss_sum = 0;
    current_sends = 0;
    current_losses = 0;
    for (int slot = 0; slot < 8; slot++) begin
      expired = age >= 8 || ((epoch - slot + 8) % 8) < age;
      if (!expired) begin
        send_sum += int'(model.planes[plane].sends[path][slot]);
        loss_sum += int'(model.planes[plane].losses[path][slot]);
        if (slot == epoch) begin
          current_sends = int'(model.planes[plane].sends[path][slot]);
          current_losses = int'(model.planes[plane].losses[path][slot]);
        end
      end
    end
  endfunction

  // An acknowledgment that leaves 256 x losses - 127 x sends in 1..127 (crossing) or -126..0
  // (not crossing), so that any change of one count by one bit flips the decision
  function automatic bit margin_ack(int send_sum, int loss_sum, bit crossing, int send_room, int loss_room,
                                    output int sends, output int losses);
    int first;
    int candidate;
    int scaled;
    int margin;
    sends = 1;
    losses = 0;
    if (send_room < 1)
      return 1'b0;
    first = $urandom % send_room;
    for (int k = 0; k < send_room; k++) begin
      candidate = 1 + (first + k) % send_room;
      scaled = 127 * (send_sum + candidate);
      losses = scaled / 256 + (crossing ? 1 : 0) - loss_sum;
      if (losses < 0 || losses > candidate || losses > loss_room)
        continue;
      margin = 256 * (loss_sum + losses) - scaled;
      if (crossing ? (margin >= 1 && margin <= 127) : (margin >= -126 && margin <= 0)) begin
        sends = candidate;
        return 1'b1;
      end
    end
    sends = 1;
    losses = 0;
    return 1'b0;
  endfunction

  // The acknowledgment that moves a path from a margin to the opposite decision
  function automatic void flip_ack(int margin, output int sends, output int losses);
    if (margin >= 1) begin
      sends = 1;
      losses = 0;
    end else if (margin <= -2) begin
      sends = 1;
      losses = 1;
    end else begin
      sends = 2;
      losses = 1;
    end
  endfunction

  task automatic wait_events(int limit = 4000);
    int start = cycle;
    while ((event_queue_size(0) > 0 || event_queue_size(1) > 0 || event_queue_size(2) > 0 ||
            event_queue_size(3) > 0) && cycle < start + limit)
      @(posedge clk);
    if (cycle >= start + limit)
      fail("events did not drain in time");
    wait_cycles(12);
  endtask

  task automatic expect_model_reports(string what);
    for (int plane = 0; plane < 4; plane++)
      expect_read(plane + 1, 8'h0B, model.planes[plane].reports, what);
  endtask

  // One round of the epoch and data sweep. Each path is acknowledged in eight
  // consecutive epochs with random counts and then stays silent for its own
  // number of epochs (0 to 9) before the ticks stop. Two acknowledgments then
  // put it at a decision margin, one each side, where one bit of any count or
  // one slot expired wrongly changes the report. They follow a first
  // acknowledgment of the path at a distance of 1 to 4 events, so that the
  // words come from each forwarding stage and from the SRAM.
  task automatic epoch_round(int round);
    int silence_table [2][10] = '{'{0, 1, 2, 3, 4, 5, 6, 7, 8, 9}, '{2, 3, 8, 0, 6, 7, 1, 9, 3, 2}};
    int previous_epoch;
    int start;
    int path;
    int sends;
    int losses;
    int send_sum;
    int loss_sum;
    int current_sends;
    int current_losses;
    int first_sends [4][256];
    int margin;
    int block_start;
    int block_size;
    int planned;
    int unplanned;
    bit [63:0] stream [$];

    // fill with the ticks running
    for (int plane = 0; plane < 4; plane++) begin
      shuffle_paths(plane);
      for (int i = 0; i < 256; i++) begin
        path = path_order[plane][i];
        path_silence[plane][path] = silence_table[round][(path + 5 * plane) % 10];
        path_crossing[plane][path] = (i / 2) % 2 == 1;
      end
    end
    config_write(0, 8'h02, 280);
    for (int epoch_index = 0; epoch_index < 17; epoch_index++) begin
      previous_epoch = model.epoch_number;
      start = cycle;
      while (model.epoch_number == previous_epoch && cycle < start + 1000)
        @(posedge clk);
      if (model.epoch_number == previous_epoch)
        fail("no epoch tick in the epoch sweep");
      if (epoch_index == 16) begin
        packet_write(0, 8'h02, 0);
        packet_send();
      end
      for (int plane = 0; plane < 4; plane++)
        for (int i = 0; i < 256; i++) begin
          path = path_order[plane][i];
          if (epoch_index < 9 - path_silence[plane][path] || epoch_index > 16 - path_silence[plane][path])
            continue;
          sends = 1 + $urandom % 255;
          if (epoch_index == 16)
            sends = 1 + $urandom % 100;
          losses = sends * (30 + $urandom % 37) / 100;
          if (losses > 127)
            losses = 127;
          event_queue_push(plane, ack_word(path, sends, losses), 1'b0);
        end
    end
    wait_events();
    config_wait();
    if (model.epoch_period != 0)
      fail("epoch ticks still running after the fill");

    // margins from the model's state, in blocks of 1 to 4 paths
    planned = 0;
    unplanned = 0;
    for (int plane = 0; plane < 4; plane++) begin
      stream.delete();
      block_start = 0;
      block_size = 1;
      while (block_start < 256) begin
        if (block_start + block_size > 256)
          block_size = 256 - block_start;
        for (int i = block_start; i < block_start + block_size; i++) begin
          path = path_order[plane][i];
          first_sends[plane][path] = 1 + $urandom % 3;
          stream.push_back(ack_word(path, first_sends[plane][path], 0));
        end
        for (int i = block_start; i < block_start + block_size; i++) begin
          path = path_order[plane][i];
          window_state(plane, path, send_sum, loss_sum, current_sends, current_losses);
          send_sum += first_sends[plane][path];
          current_sends += first_sends[plane][path];
          if (margin_ack(send_sum, loss_sum, path_crossing[plane][path], 255 - current_sends - 6,
                         127 - current_losses - 3, sends, losses)) begin
            planned++;
            margin = 256 * (loss_sum + losses) - 127 * (send_sum + sends);
            flip_ack(margin, path_second_sends[plane][path], path_second_losses[plane][path]);
            margin += 256 * path_second_losses[plane][path] - 127 * path_second_sends[plane][path];
            flip_ack(margin, path_third_sends[plane][path], path_third_losses[plane][path]);
          end else begin
            unplanned++;
            path_second_sends[plane][path] = 0;
            path_second_losses[plane][path] = 0;
            path_third_sends[plane][path] = 0;
            path_third_losses[plane][path] = 0;
          end
          stream.push_back(ack_word(path, sends, losses));
        end
        for (int i = block_start; i < block_start + block_size; i++) begin
          path = path_order[plane][i];
          stream.push_back(ack_word(path, path_second_sends[plane][path], path_second_losses[plane][path]));
        end
        block_start += block_size;
        block_size = block_size % 4 + 1;
      end

      // Latches. The two sides alternate in pairs, so that the acknowledgment
      // two ahead of each one leaves the opposite decision, and a latch that
      // another path's result overwrites changes the report either way.
      for (int i = 0; i < 256; i++)
        stream.push_back(ack_word(path_order[plane][i], 0, 0));
      for (int i = 0; i < 256; i++) begin
        path = path_order[plane][i];
        if (path_crossing[plane][path])
          stream.push_back(ack_word(path, path_third_sends[plane][path], path_third_losses[plane][path]));
        else
          stream.push_back(ack_word(path, 0, 0));
      end
      foreach (stream[i])
        event_queue_push(plane, stream[i], 1'b0);
    end
    $display("PATHS round %0d: %0d paths at a margin, %0d without", round, planned, unplanned);
    if (unplanned > 256)
      fail($sformatf("%0d paths of 1,024 found no margin acknowledgment", unplanned));
    wait_events();
    expect_model_reports("epoch and data sweep");
  endtask

  // Deactivation and activation of every path clear its epoch age and latches
  task automatic reactivation_sweep();
    for (int plane = 0; plane < 4; plane++)
      packet_write(plane + 1, 8'h08, 32'h0000_000A);
    packet_send();
    config_wait();
    for (int plane = 0; plane < 4; plane++)
      for (int path = 0; path < 256; path++)
        event_queue_push(plane, ack_word(path, 20, 10), 1'b0);
    wait_events();
    for (int plane = 0; plane < 4; plane++)
      for (int word = 0; word < 8; word++) begin
        packet_write(plane + 1, word, 32'd0);
        if (packet_staging.size() == 8)
          packet_send();
      end
    config_wait();
    for (int plane = 0; plane < 4; plane++)
      for (int path = 0; path < 256; path++)
        event_queue_push(plane, ack_word(path, 100, 100), 1'b0);
    wait_events();
    for (int plane = 0; plane < 4; plane++)
      activate(plane, 0, 255);
    for (int plane = 0; plane < 4; plane++) begin
      for (int path = 0; path < 256; path++)
        event_queue_push(plane, ack_word(path, 200, 0), 1'b0);
      for (int path = 0; path < 256; path++)
        event_queue_push(plane, ack_word(255 - path, 20, 10), 1'b0);
    end
    wait_events();
    expect_model_reports("reactivation sweep");
  endtask

  task automatic path_epoch_sweep();
    section("paths epoch and data");
    packet_write(0, 8'h05, 0);
    packet_send();
    for (int plane = 0; plane < 4; plane++)
      packet_write(plane + 1, 8'h08, 32'h0000_007F);
    packet_send();
    config_wait();
    for (int plane = 0; plane < 4; plane++)
      activate(plane, 0, 255);
    epoch_round(0);
    epoch_round(1);
    reactivation_sweep();
    section_end();
  endtask

  task automatic keep_parity(int parity, bit alive);
    for (int plane = 0; plane < 4; plane++)
      for (int path = 0; path < 256; path++)
        if (parity < 0 || $countones(path[7:0]) % 2 == parity)
          keep_alive[plane][path] = alive;
  endtask

  // Heartbeats stop on the paths of one parity while the others go on, so
  // that a path and every path one bit away differ, and each path is
  // reported again after a heartbeat has cleared its latch. Then every path
  // stays silent past the saturation of its age at 15, and REARM reports it
  // again at once.
  task automatic path_heartbeat_sweep();
    int phase = 3 * 200 + 256 + 260 + 100;
    int start;
    section("paths heartbeats", 1'b0);
    packet_write(0, 8'h02, 0);
    packet_write(0, 8'h03, 200);
    packet_write(0, 8'h05, 0);
    packet_send();
    config_wait();
    keep_parity(-1, 1'b1);
    keep_period = 260;
    wait_cycles(300);
    for (int plane = 0; plane < 4; plane++)
      activate(plane, 0, 255);
    wait_cycles(900);
    for (int plane = 0; plane < 4; plane++)
      expect_reports(plane, 0, "every path alive");

    keep_parity(1, 1'b0);
    wait_cycles(phase);
    for (int plane = 0; plane < 4; plane++)
      expect_reports(plane, 128, "odd paths stopped");
    keep_parity(1, 1'b1);
    keep_parity(0, 1'b0);
    wait_cycles(phase);
    for (int plane = 0; plane < 4; plane++)
      expect_reports(plane, 256, "even paths stopped");
    keep_parity(0, 1'b1);
    keep_parity(1, 1'b0);
    wait_cycles(phase);
    for (int plane = 0; plane < 4; plane++)
      expect_reports(plane, 384, "odd paths stopped again");
    keep_parity(1, 1'b1);
    wait_cycles(700);
    for (int plane = 0; plane < 4; plane++)
      expect_reports(plane, 384, "every path alive again");

    // the last heartbeats of every path fall within one keep-alive round
    start = cycle;
    while (event_queue_size(0) < 200 && cycle < start + 1000)
      @(posedge clk);
    keep_parity(-1, 1'b0);
    start = cycle;
    wait_cycles(phase);
    for (int plane = 0; plane < 4; plane++)
      expect_reports(plane, 640, "every path stopped");
    wait_cycle(start + 256 + 16 * 200 + 20);
    for (int plane = 0; plane < 4; plane++)
      packet_write(plane + 1, 8'h09, 5);
    packet_send();
    config_wait();

    for (int plane = 0; plane < 4; plane++)
      packet_write(plane + 1, 8'h0A, 1);
    packet_send();
    config_wait();
    wait_cycles(256 + 100);
    for (int plane = 0; plane < 4; plane++)
      expect_reports(plane, 896, "REARM after 16 silent ticks");
    keep_period = 40;
    heartbeat_end();
  endtask

  task automatic test_paths();
    max_cycles = 45000;
    calibrate();
    path_epoch_sweep();
    path_heartbeat_sweep();
  endtask

  // INSERT
  // Inserts at t..t+3 into the three banks after the last one chosen, each with
  // two free slots, and lookups of the first bank at t+1 and at the edges in
  // held. The first bank's buffer is still full after t+3, so the insert at t+3
  // goes to the second bank only when lookups of the first hold it at t+2 and t+3.
  // With lookups at t+1 and t+2 alone, the first bank's buffer is written into
  // the bank at t+5, the edge at which the insert at t+3 loads it, so every
  // insert of the case is read back.
  task automatic buffer_case(int held [$], int expected, output int first);
    int banks [3];
    int start;
    int slot;
    fill_to(model.depth);
    for (int k = 0; k < 3; k++) begin
      banks[k] = (model.last_bank + 1 + k) % 8;
      for (int i = 0; i < 2; i++) begin
        slot = model.pick_valid(banks[k]);
        lookup_queue.push_back(lookup_word(slot, 0, 1'b1));
        model.remove_valid(slot);
      end
    end
    while (lookup_queue.size() > 0)
      @(posedge clk);
    wait_cycles(12);
    start = cycle + 2;
    wait_cycle(start);
    for (int k = 0; k < 4; k++)
      insert_queue.push_back(random_insert_word(-1));
    wait_cycle(start + 1);
    lookup_queue.push_back(lookup_word(model.pick_valid(banks[0]), 0, 1'b0));
    foreach (held[i]) begin
      wait_cycle(start + held[i]);
      lookup_queue.push_back(lookup_word(model.pick_valid(banks[0]), 0, 1'b0));
    end
    wait_inserts();
    wait_cycles(12);
    for (int k = 0; k < 4; k++)
      if (!handle_of_cycle.exists(start + k))
        fail($sformatf("buffer case: no insert accepted at %0d", start + k));
    if (handle_of_cycle.exists(start + 3) && handle_of_cycle[start + 3] / 256 != banks[expected])
      fail($sformatf("buffer case with lookups at 1 and %p: insert at t+3 in bank %0d, bank %0d expected", held,
                     handle_of_cycle[start + 3] / 256, banks[expected]));
    first = banks[0];

    // read back
    for (int k = 0; k < 4; k++)
      if (handle_of_cycle.exists(start + k)) begin
        slot = handle_of_cycle[start + k];
        lookup_queue.push_back(lookup_word(slot, model.hit_sequence(slot, 1'b1), 1'b0));
        lookup_queue.push_back(lookup_word(slot, model.hit_sequence(slot, 1'b0), 1'b0));
      end
    while (lookup_queue.size() > 0)
      @(posedge clk);
    wait_cycles(12);
  endtask

  // R9 at the last slot of a bank. The table is full but for two slots of
  // the next bank in turn and one of the bank after it, and a lookup reads
  // the first of them in every cycle. The first insert takes a slot there,
  // the second takes the other bank's last slot, and the first bank's write
  // buffer then stays full under the lookups, so no bank can take a third
  // insert and insert_ready must stay low until the lookups stop. Each case
  // leaves the table full and moves both banks on by one, so eight cases in
  // a row give every bank the last slot once.
  task automatic last_slot_case();
    int held;
    int last;
    int start;
    int accepted;
    int banks [$];
    held = (model.last_bank + 1) % 8;
    last = (model.last_bank + 2) % 8;
    if (model.valid_count != model.depth)
      fail("last slot case needs a full table");
    lookup_queue.push_back(lookup_word(model.pick_valid(held), 0, 1'b1));
    lookup_queue.push_back(lookup_word(model.pick_valid(last), 0, 1'b1));
    while (lookup_queue.size() > 0)
      @(posedge clk);
    lookup_queue.push_back(lookup_word(model.pick_valid(held), 0, 1'b1));
    while (lookup_queue.size() > 0)
      @(posedge clk);
    wait_cycles(12);
    lookup_bank = held;
    lookup_mode = LOOKUP_BANK;
    wait_cycles(10);
    start = cycle;
    accepted = inserts_accepted;
    for (int i = 0; i < 3; i++)
      insert_queue.push_back(random_insert_word(-1));
    wait_cycles(60);
    if (inserts_accepted - accepted != 2)
      fail($sformatf("%0d inserts accepted with one free slot left in a bank that lookups hold, 2 expected",
                     inserts_accepted - accepted));
    lookup_mode = LOOKUP_NONE;
    wait_inserts();
    wait_cycles(12);
    for (int i = start; i < cycle; i++)
      if (handle_of_cycle.exists(i))
        banks.push_back(handle_of_cycle[i] / 256);
    if (banks.size() != 3 || banks[0] != held || banks[1] != last || banks[2] != held)
      fail($sformatf("last slot case placed its inserts in banks %p, %0d, %0d and %0d expected", banks, held, last,
                     held));
  endtask

  // T3: lookups on consecutive cycles through every bank pair, so that each
  // pair follows each other pair once. A stage on some pairs only would make
  // two of them answer in one cycle or out of acceptance order.
  task automatic pair_order();
    int        pairs [$] = '{0, 1, 2, 3, 0, 2, 1, 3, 2, 0, 3, 1, 0};
    int        banks [$];
    int        slot;
    int        start;
    bit [63:0] word;

    // queued lookups
    wait_cycles(12);
    lookup_taken_cycles.delete();
    lookup_taken_tags.delete();
    response_taken_cycles.delete();
    response_taken_tags.delete();
    foreach (pairs[i]) begin
      banks.push_back(2 * pairs[i] + i % 2);
      slot = model.pick_valid(banks[i]);
      if (slot < 0) begin
        fail($sformatf("no valid entry in bank %0d for the pair order case", banks[i]));
        return;
      end
      word = lookup_word(slot, model.hit_sequence(slot, i % 3 != 0), 1'b0);
      word[63:48] = 16'hC300 + 16'(i);
      lookup_queue.push_back(word);
    end
    order_watch = 1'b1;
    start = cycle;
    while (lookup_queue.size() > 0 && cycle < start + 100)
      @(posedge clk);
    wait_cycles(12);
    order_watch = 1'b0;

    // acceptance on consecutive cycles
    if (lookup_taken_cycles.size() != pairs.size()) begin
      fail($sformatf("%0d of %0d pair order lookups accepted", lookup_taken_cycles.size(), pairs.size()));
      return;
    end
    foreach (lookup_taken_cycles[i])
      if (lookup_taken_cycles[i] != lookup_taken_cycles[0] + i)
        fail($sformatf("pair order lookup %0d accepted at +%0d, back to back intended", i,
                       lookup_taken_cycles[i] - lookup_taken_cycles[0]));

    // responses in acceptance order, one a cycle at t+5
    if (response_taken_cycles.size() != pairs.size())
      fail($sformatf("%0d lookup responses for %0d back-to-back lookups to every bank pair",
                     response_taken_cycles.size(), pairs.size()));
    foreach (response_taken_cycles[i]) begin
      if (i >= pairs.size())
        break;
      if (response_taken_tags[i] != lookup_taken_tags[i])
        fail($sformatf("response %0d carries tag %04x, lookup %0d to bank %0d has %04x: out of acceptance order",
                       i, response_taken_tags[i], i, banks[i], lookup_taken_tags[i]));
      else if (response_taken_cycles[i] != lookup_taken_cycles[i] + 5)
        fail($sformatf("lookup %0d to bank pair %0d after pair %0d accepted at t+%0d, t+5 specified", i,
                       pairs[i], i > 0 ? pairs[i - 1] : -1, response_taken_cycles[i] - lookup_taken_cycles[i]));
    end
  endtask

  task automatic test_insert();
    int        handles [$];
    int        first;
    bit [7:0]  covered;
    int        start;
    int        accepted;
    int        risen;
    int        bank_order [$];
    max_cycles = 40000;
    calibrate();
    section("insert");

    // R11: no slot answers after reset
    lookup_list.delete();
    for (int slot = 0; slot < 2048; slot++)
      lookup_list.push_back(slot);
    lookup_list_position = 0;
    lookup_list_repeat = 1'b0;
    lookup_mode = LOOKUP_LIST;
    while (lookup_list_position < lookup_list.size() || lookup_queue.size() > 0)
      @(posedge clk);
    lookup_mode = LOOKUP_NONE;
    wait_cycles(12);
    probe_walk("after reset");

    // banks in turn
    start = cycle;
    insert_entries(10);
    for (int i = start; i < cycle; i++)
      if (handle_of_cycle.exists(i))
        bank_order.push_back(handle_of_cycle[i] / 256);
    foreach (bank_order[i])
      if (bank_order[i] != i % 8)
        fail($sformatf("insert %0d after reset went to bank %0d", i, bank_order[i]));

    // R9: fill to the last slots
    fill_to(model.depth);
    start = inserts_accepted;
    insert_queue.push_back(random_insert_word(-1));
    wait_cycles(40);
    if (inserts_accepted != start)
      fail("insert accepted with the table full");
    if (insert_ready !== 1'b0)
      fail("insert_ready high with the table full");
    insert_queue.delete();

    lookup_bank = 5;
    lookup_mode = LOOKUP_BANK;
    wait_cycles(10);
    for (int i = 0; i < 3; i++) begin
      int slot = model.pick_valid(5);
      lookup_queue.push_back(lookup_word(slot, 0, 1'b1));
    end
    wait_cycles(10);
    start = inserts_accepted;
    for (int i = 0; i < 3; i++)
      insert_queue.push_back(random_insert_word(-1));
    wait_cycles(200);
    accepted = inserts_accepted - start;
    if (accepted != 1)
      fail($sformatf("%0d inserts accepted while lookups hold the last free bank, 1 expected", accepted));
    lookup_mode = LOOKUP_NONE;
    wait_cycles(1);
    while (lookup_queue.size() > 0)
      @(posedge clk);
    start = last_lookup_cycle;
    risen = -1;
    while (cycle < start + 12 && risen < 0) begin
      @(posedge clk);
      if (insert_ready === 1'b1)
        risen = cycle - 1;
    end
    if (risen < 0 || risen > start + 5)
      fail($sformatf("insert_ready rose %0d cycles after the last lookup", risen - start));
    else
      $display("INSERT insert_ready high %0d cycles after the last lookup on the bank", risen - start);
    wait_inserts();
    if (model.valid_count != model.depth)
      fail("table not full again after the held inserts");

    // a release with lookups idle lets an insert in at r+7, two cycles after the slot counts
    start = cycle;
    lookup_queue.push_back(lookup_word(model.pick_valid(0), 0, 1'b1));
    insert_queue.push_back(random_insert_word(-1));
    while (lookup_queue.size() > 0)
      @(posedge clk);
    start = last_lookup_cycle;
    risen = -1;
    while (cycle < start + 12 && risen < 0) begin
      @(posedge clk);
      if (insert_ready === 1'b1)
        risen = cycle - 1;
    end
    if (risen < 0 || risen > start + 7)
      fail($sformatf("insert_ready rose %0d cycles after a release", risen - start));
    wait_inserts();
    for (int round = 0; round < 8; round++)
      last_slot_case();

    // R9: a full write buffer blocks its bank only under lookups at t-1 and t
    buffer_case('{}, 0, first);
    buffer_case('{2, 3}, 1, first);
    buffer_case('{3}, 0, first);

    // buffer written and loaded at one edge, in every bank
    covered = 0;
    for (int round = 0; round < 16 && covered != 8'hFF; round++) begin
      buffer_case('{2}, 0, first);
      covered[first] = 1'b1;
    end
    if (covered != 8'hFF)
      fail($sformatf("buffer case reached banks %08b only", covered));

    // R11: a released handle misses at once, a second release of it frees nothing
    for (int i = 0; i < 8; i++) begin
      int slot = model.pick_valid();
      lookup_queue.push_back(lookup_word(slot, model.hit_sequence(slot, 1'b1), 1'b1));
      lookup_queue.push_back(lookup_word(slot, model.hit_sequence(slot, 1'b1), 1'b0));
      lookup_queue.push_back(lookup_word(slot, 0, 1'b1));
    end
    while (lookup_queue.size() > 0)
      @(posedge clk);
    wait_cycles(12);
    pair_order();

    // reuse of released slots under random traffic
    lookup_mode = LOOKUP_MIX;
    insert_auto = 1'b1;
    insert_chance = 60;
    wait_cycles(3000);
    section_end();
  endtask

  // STALL
  task automatic test_stall();
    bit [63:0] words [$];
    int        first_load;
    int        start;
    max_cycles = 20000;
    calibrate();

    // R7: notify_ready held low through reads, reports and a sweep
    section("stall notifications");
    config_write(0, 8'h04, 8);
    for (int plane = 0; plane < 4; plane++)
      activate(plane, 0, 63);
    insert_entries(200);
    lookup_mode = LOOKUP_RANDOM;
    notify_mode = READY_LOW;
    wait_cycles(10);
    for (int path = 8; path < 16; path++)
      for (int plane = 0; plane < 4; plane++) begin
        if (plane != 1 || path >= 12)
          event_queue_push(plane, ack_word(path, 100, 60), 1'b0);
        wait_cycles(2);
      end
    packet_read(0, 8'h00);
    packet_read(0, 8'h09);
    packet_send();
    lossy_acks(1, 0, 8);
    wait_marked(1);
    packet_read(0, 8'h07);
    packet_read(5, 8'h05);
    packet_send();
    wait_cycles(model.bank_size + 50);
    packet_read(5, 8'h04);
    packet_read(0, 8'h01);
    packet_send();
    wait_cycles(200);
    notify_mode = READY_HIGH;
    config_wait();
    wait_cycles(100);
    if (model.sweep_notifications == 0)
      fail("sweep notification lost while notify_ready was low");
    if (!model.mask_note_seen)
      fail("mask notification lost while notify_ready was low");
    section_end();

    // S4: the plane of a presented word fails while response_ready is low
    section("stall held response");
    activate(1, 0, 3);
    insert_entries(16, 1);
    response_mode = READY_LOW;
    for (int i = 0; i < 6; i++) begin
      int slot = model.valid_slots[i];
      lookup_queue.push_back(lookup_word(slot, model.hit_sequence(slot, 1'b1), 1'b0));
    end
    wait_cycles(20);
    lossy_acks(1, 0, 4);
    wait_marked(1);
    wait_cycle(marked_cycle[1] + 20);
    first_load = cycle;
    start = model.responses.size();
    response_mode = READY_HIGH;
    while (model.responses.size() > 0 && cycle < first_load + 40) begin
      @(negedge clk);
      #(period_ns / 2.0);
      if (response_valid === 1'b1 && response_ready)
        words.push_back(response_data);
    end
    if (words.size() != 6)
      fail($sformatf("%0d of 6 held lookups seen", words.size()));
    else begin
      if (words[0][4:3] != 2'd1)
        fail("presented word changed its plane while held");
      for (int i = 1; i < 6; i++)
        if (words[i][4:3] == 2'd1)
          fail($sformatf("word %0d behind the presented one still names the failed plane", i));
    end
    section_end();

    // random backpressure on both output streams
    section("stall random");
    config_write(0, 8'h04, 3);
    for (int plane = 0; plane < 4; plane++) begin
      activate(plane, 0, 31);
      auto_paths[plane].delete();
      for (int path = 0; path < 32; path++)
        auto_paths[plane].push_back(path);
      event_auto[plane] = 1'b1;
    end
    insert_entries(300);
    lookup_mode = LOOKUP_MIX;
    insert_auto = 1'b1;
    insert_chance = 40;
    response_mode = READY_RANDOM;
    response_chance = 50;
    notify_mode = READY_RANDOM;
    notify_chance = 30;
    for (int round = 0; round < 8; round++) begin
      lossy_acks(round % 4, 8 + 2 * round, 2);
      packet_read(0, 8'h0D);
      packet_read(5, 8'h00);
      packet_send();
      wait_cycles(300);
    end
    section_end();
  endtask

  // RANDOM
  task automatic test_random();
    int        action;
    int        slot;
    bit [31:0] bits;
    max_cycles = 16000;
    calibrate();
    section($sformatf("random seed %0d", seed));
    packet_write(0, 8'h04, 2 + $urandom % 3);
    packet_write(0, 8'h05, 400 + $urandom % 2000);
    packet_send();
    for (int plane = 0; plane < 4; plane++) begin
      activate(plane, 0, 31);
      auto_paths[plane].delete();
      for (int path = 0; path < 64; path++)
        auto_paths[plane].push_back(path);
      event_auto[plane] = 1'b1;
    end
    lookup_mode = LOOKUP_MIX;
    fill_to(model.depth / 4 + $urandom % (model.depth / 2));
    insert_auto = 1'b1;
    insert_chance = 30 + $urandom % 50;
    response_mode = READY_RANDOM;
    response_chance = 60 + $urandom % 41;
    notify_mode = READY_RANDOM;
    notify_chance = 50 + $urandom % 51;
    for (int round = 0; round < 40 && cycle < max_cycles - 3000; round++) begin
      action = $urandom % 9;
      case (action)
        0, 1: lossy_acks($urandom % 4, $urandom % 28, 1 + $urandom % 4);
        2: begin
          packet_write(0, 8'h07, 32'($urandom % 16));
          packet_send();
        end
        3: begin
          packet_write(0, 8'h07, 32'h100 << ($urandom % 4));
          packet_send();
        end
        4: begin
          packet_read($urandom % 6, $urandom % 16);
          packet_read(0, 8'h07);
          packet_send();
        end
        5: begin
          slot = model.pick_valid();
          if (slot >= 0) begin
            packet_write(5, 8'h02, slot);
            packet_read(5, 8'h03);
            packet_send();
          end
        end
        6: begin
          response_chance = 20 + $urandom % 81;
          notify_chance = 20 + $urandom % 81;
        end
        7: begin
          bits = ($urandom % 3 == 0) ? 32'($urandom % 16) : 32'hF;
          packet_write(0, 8'h01, bits);
          packet_send();
        end
        default: begin
          lookup_mode = $urandom % 2 ? LOOKUP_RELEASE : LOOKUP_MIX;
          insert_chance = 20 + $urandom % 81;
        end
      endcase
      wait_cycles(100 + $urandom % 200);
    end
    config_write(0, 8'h01, 32'hF);
    section_end();
  endtask

  // MAIN
  initial begin
    model = new();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    for (int plane = 0; plane < 4; plane++)
      events_accepted[plane] = 0;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none
    $display("TEST %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": test_workload();
      "reset":    test_reset();
      "reset_edges": test_reset_edges();
      "config":   test_config();
      "sweep":    test_sweep();
      "policy":   test_policy();
      "monitor":  test_monitor();
      "insert":   test_insert();
      "stall":    test_stall();
      "random":   test_random();
      "paths":    test_paths();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase
    $display("FIGURE cycles %0d", cycle);
    fail_count += model.fail_count;
    if (fail_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d check(s) failed", fail_count);
    end
    $finish;
  end

endmodule
