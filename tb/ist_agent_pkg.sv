// Fabric side of the packet port: request sender and egress monitor
package ist_agent_pkg;

  import ist_bench_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  class packet_agent;
    virtual ist_bench_if vif;

    // Traffic shape
    int valid_gap_percent = 0;
    int ready_percent = 100;
    bit ready_low = 0;

    // Requests in flight
    request_packet outgoing[$];
    bit            abort_packet = 0;
    int            next_serial = 0;
    int            reply_serial = 0;
    int            next_tag = 1;
    bit            abandoned[int];
    reply_packet   replies[int];
    longint        words_sent = 0;
    longint        cycle = 0;
    realtime       edge_time = 0;
    realtime       word_offered = 0;
    bit            fabric_reset_seen = 0;

    // Egress assembly
    reply_packet assembling;
    int          expected_words = 0;
    longint      first_word_cycle = 0;
    event_packet events[$];
    int          events_seen = 0;
    bit          cut_allowed = 0;
    bit          held_pending = 0;
    logic [63:0] held_data = '0;
    logic        held_last = 1'b0;

    function new(virtual ist_bench_if bus);
      vif = bus;
    endfunction

    task automatic start();
      vif.pkt_in_data = '0;
      vif.pkt_in_last = 1'b0;
      vif.pkt_in_valid = 1'b0;
      vif.pkt_out_ready = 1'b1;
      fork
        send_loop();
        ready_loop();
        monitor_loop();
        watch_ready();
        watch_valid();
        watch_reset();
      join_none
    endtask

    // Queue a packet; replies come back in this order
    function automatic int post_words(logic [63:0] words[$]);
      request_packet packet;
      packet = new;
      packet.words = words;
      packet.serial = next_serial;
      next_serial++;
      outgoing.push_back(packet);
      return packet.serial;
    endfunction

    function automatic int post(logic [3:0] kind, int length, logic [31:0] address, logic [63:0] payload[$],
                                output logic [7:0] tag);
      logic [63:0] words[$];
      tag = next_tag[7:0];
      next_tag = next_tag % 255 + 1;
      words.push_back({kind, tag, length[11:0], 8'h00, address});
      foreach (payload[i]) words.push_back(payload[i]);
      return post_words(words);
    endfunction

    function automatic void abandon(int serial);
      abandoned[serial] = 1;
    endfunction

    task automatic await_reply(int serial, realtime timeout, output reply_packet reply);
      realtime limit;
      limit = $realtime + timeout;
      while (!replies.exists(serial) && $realtime < limit) @(posedge vif.clk_fabric);
      reply = null;
      if (replies.exists(serial)) begin
        reply = replies[serial];
        replies.delete(serial);
      end
    endtask

    // First queued event that matches, removed from the queue
    task automatic await_event(int code, int descriptor, realtime timeout, output event_packet found);
      realtime limit;
      limit = $realtime + timeout;
      found = null;
      forever begin
        for (int i = 0; i < events.size(); i++) begin
          if (events[i].code() == code && (descriptor < 0 || events[i].descriptor() == descriptor)) begin
            found = events[i];
            events.delete(i);
            return;
          end
        end
        if ($realtime >= limit) return;
        @(posedge vif.clk_fabric);
      end
    endtask

    function automatic int count_events(int code, int descriptor);
      int total;
      total = 0;
      foreach (events[i])
        if ((code < 0 || events[i].code() == code) && (descriptor < 0 || events[i].descriptor() == descriptor)) total++;
      return total;
    endfunction

    // Sender; a word once offered stays until it is taken
    task automatic send_loop();
      request_packet packet;
      bit            gap;
      forever begin
        @(posedge vif.clk_fabric);
        if (vif.pkt_in_valid && vif.pkt_in_ready && vif.rst_fabric_n && outgoing.size() > 0) begin
          packet = outgoing[0];
          packet.position++;
          words_sent++;
          if (packet.position == packet.words.size()) void'(outgoing.pop_front());
        end

        // The fabric drops its own partial packet in its reset
        if (abort_packet) begin
          if (outgoing.size() > 0) begin
            if (outgoing[0].position > 0) begin
              abandoned[outgoing[0].serial] = 1;
              void'(outgoing.pop_front());
            end
          end
          abort_packet = 0;
        end

        gap = valid_gap_percent > 0 && $urandom_range(0, 99) < valid_gap_percent;
        if (outgoing.size() == 0 || (gap && !(vif.pkt_in_valid && !vif.pkt_in_ready))) begin
          vif.pkt_in_valid <= 1'b0;
          vif.pkt_in_last <= 1'b0;
        end else begin
          packet = outgoing[0];
          vif.pkt_in_valid <= 1'b1;
          vif.pkt_in_data <= packet.words[packet.position];
          vif.pkt_in_last <= (packet.position == packet.words.size() - 1);
        end
      end
    endtask

    task automatic ready_loop();
      forever begin
        @(posedge vif.clk_fabric);
        if (ready_low) vif.pkt_out_ready <= 1'b0;
        else if (ready_percent >= 100) vif.pkt_out_ready <= 1'b1;
        else vif.pkt_out_ready <= ($urandom_range(0, 99) < ready_percent);
      end
    endtask

    function automatic void finish_packet();
      event_packet notice;
      assembling.gap_cycles = int'(cycle - first_word_cycle) - assembling.payload.size();
      if (assembling.kind() == int'(REPLY_EVENT)) begin
        notice = new;
        notice.header = assembling.header;
        notice.payload = (assembling.payload.size() > 0) ? assembling.payload[0] : '0;
        notice.arrival = $realtime;
        events.push_back(notice);
        events_seen++;
        if (events_seen <= 40) note($sformatf("event %s", notice.describe()));
      end else begin
        while (abandoned.exists(reply_serial)) reply_serial++;
        if (reply_serial >= next_serial) fail($sformatf("reply %h with no request outstanding", assembling.header));
        else replies[reply_serial] = assembling;
        reply_serial++;
      end
      assembling = null;
    endfunction

    function automatic void take_word(logic [63:0] data, logic last);
      if (assembling == null) begin
        assembling = new;
        assembling.header = data;
        assembling.offered = word_offered;
        first_word_cycle = cycle;
        expected_words = int'(data[51:40]);
        if (data[63:60] == REPLY_EVENT && (data[51:40] != 12'd1 || data[59:52] != 8'd0))
          fail($sformatf("event header %h without length 1 and tag 0", data));
        if (data[63:60] != REPLY_EVENT && data[63:60] != REPLY_ACK && data[63:60] != REPLY_DATA)
          fail($sformatf("egress header %h of unknown type", data));
      end else begin
        assembling.payload.push_back(data);
      end

      if (last) begin
        if (assembling.payload.size() != expected_words) begin
          if (cut_allowed && data == '0 && assembling.payload.size() >= 1 && assembling.payload.size() < expected_words) begin
            void'(assembling.payload.pop_back());
            assembling.cut = 1;
            note($sformatf("reply %h cut after %0d payload words and closed", assembling.header, assembling.payload.size()));
          end else begin
            fail($sformatf("egress packet %h ended after %0d payload words, header says %0d",
                           assembling.header, assembling.payload.size(), expected_words));
          end
        end
        finish_packet();
      end else if (assembling.payload.size() >= expected_words) begin
        fail($sformatf("egress packet %h has no pkt_out_last on its final word", assembling.header));
        finish_packet();
      end
    endfunction

    // Egress monitor; a word offered must be held until it is taken
    task automatic monitor_loop();
      forever begin
        @(posedge vif.clk_fabric);
        cycle++;
        // A word not held from the edge before was loaded into the egress register at that edge
        if (!held_pending) word_offered = edge_time;
        edge_time = $realtime;
        if (vif.checks_on && vif.rst_fabric_n && !fabric_reset_seen && held_pending) begin
          if (!vif.pkt_out_valid) fail("pkt_out_valid fell before its word was taken");
          else if (vif.pkt_out_data !== held_data || vif.pkt_out_last !== held_last) fail("pkt_out word changed before it was taken");
        end
        held_pending = vif.pkt_out_valid && !vif.pkt_out_ready && vif.rst_fabric_n;
        held_data = vif.pkt_out_data;
        held_last = vif.pkt_out_last;
        if (vif.checks_on && vif.rst_fabric_n && vif.pkt_out_valid && vif.pkt_out_ready) take_word(vif.pkt_out_data, vif.pkt_out_last);
        if (vif.rst_fabric_n) fabric_reset_seen = 0;
      end
    endtask

    task automatic watch_reset();
      forever begin
        @(negedge vif.rst_fabric_n);
        fabric_reset_seen = 1;
      end
    endtask

    // Registered outputs move only on clk_fabric edges, resets of the fabric side aside
    task automatic watch_ready();
      forever begin
        @(vif.pkt_in_ready);
        if (vif.checks_on && vif.rst_fabric_n && !fabric_reset_seen && $realtime != edge_time)
          fail("pkt_in_ready changed between clk_fabric edges");
      end
    endtask

    task automatic watch_valid();
      forever begin
        @(vif.pkt_out_valid);
        if (vif.checks_on && vif.rst_fabric_n && !fabric_reset_seen && $realtime != edge_time)
          fail("pkt_out_valid changed between clk_fabric edges");
      end
    endtask
  endclass

endpackage
