package rsb_ref_model;

  import rsb_pkg::*;

  localparam int CONNECTIONS = 1 << CONN_BITS;
  localparam int PSN_MASK = (1 << PSN_BITS) - 1;
  localparam int ORDER_GAP = 12;
  localparam int NACK_TO_S2 = 48;
  localparam int NACK_ORDER_GAP = 44;
  localparam int OPEN_FETCH_GAP = 33;
  localparam int PICK_TO_PORT = 5;
  localparam int RESET_GRACE = 4;
  localparam int MAX_MESSAGES = 25;
  localparam int STRICT_MARGIN = 24;

  // events are checked late enough that every window update that can race a NACK is known
  localparam int CHECK_DELAY = NACK_ORDER_GAP + 4;

  typedef enum int {
    EVENT_FETCH = 0,
    EVENT_WUPD = 1,
    EVENT_NACK = 2,
    EVENT_CORE_RESET = 3
  } event_kind_t;

  typedef struct {
    event_kind_t kind;
    longint cycle;
    longint transfer_cycle;
    int lane;
    logic [63:0] data;
    bit enabled;
  } event_t;

  typedef struct {
    int conn;
    int psn;
    int class_index;
    int lane;
    longint accepted;
    bit live;
    bit certain;
    bit strict;
    bit holds_bit;
    longint doomed_at;
  } node_t;

  typedef struct {
    int conn;
    longint accepted;
    int lane;
  } order_mark_t;

  function automatic bit in_window(bit open, int una, int nxt, int psn);
    return open && (((psn - una) & PSN_MASK) < ((nxt - una) & PSN_MASK));
  endfunction

  function automatic int nack_class(logic [63:0] data);
    return class_of(data[NACK_REASON_LSB +: REASON_BITS], data[NACK_URGENCY_LSB +: URGENCY_BITS],
                    data[NACK_PATH_LSB +: PATH_BITS]);
  endfunction

  class rsb_model;

    int errors;
    string test_name;
    real period_ns;
    longint now;

    // duplicate and stale rules that hold only without backlog
    bit quiet_rules;

    // registers as the AHB port shows them
    bit [7:0] weight [QUEUES];
    bit [7:0] slice_enable;

    // connection state in acceptance order, for the generators
    bit pin_open [CONNECTIONS];
    int pin_una [CONNECTIONS];
    int pin_nxt [CONNECTIONS];
    longint pin_last_nack [CONNECTIONS];
    longint pin_last_wupd [CONNECTIONS];

    // connection state as the checks apply it
    bit open [CONNECTIONS];
    int una [CONNECTIONS];
    int nxt [CONNECTIONS];
    longint last_applied_wupd [CONNECTIONS];
    longint unapplied_wupd [int][$];

    event_t events [$];
    node_t nodes [int];
    int next_node;
    int by_key [longint][$];
    int holders [int][$];
    int by_conn [int][$];
    longint order_last [int];
    order_mark_t order_previous [int];
    longint ignore_fetch_until;
    bit strict_updates [int];

    // per slice, since the last core reset
    int accepted [SLICES];
    int fetched [SLICES];
    int outside_low [SLICES];
    int outside_high [SLICES];
    int duplicate_low [SLICES];
    int duplicate_high [SLICES];
    int discard_low [SLICES];
    int discard_high [SLICES];

    // whole run
    longint total_nacks;
    longint total_fetches;
    longint total_queued;
    longint total_strict;
    int fetch_class_count [SLICES][QUEUES];

    function new(string name, real period);
      test_name = name;
      period_ns = period;
      errors = 0;
      next_node = 0;
      quiet_rules = 0;
      total_nacks = 0;
      total_fetches = 0;
      total_queued = 0;
      total_strict = 0;
      reset_state(0);
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= MAX_MESSAGES) begin
        $display("BENCH FAIL %s cycle %0d (%0.2f ns): %s", test_name, now, now * period_ns, message);
      end
    endfunction

    function void note(string message);
      $display("note %s cycle %0d: %s", test_name, now, message);
    endfunction

    // state after a core reset
    function void reset_state(longint cycle);
      for (int conn = 0; conn < CONNECTIONS; conn++) begin
        pin_open[conn] = 0;
        pin_una[conn] = 0;
        pin_nxt[conn] = 0;
        pin_last_nack[conn] = -1000;
        pin_last_wupd[conn] = -1000;
      end
      for (int c = 0; c < QUEUES; c++) begin
        weight[c] = 8'd1;
      end
      slice_enable = 8'hFF;
    endfunction

    function void clear_checked_state(longint cycle);
      for (int conn = 0; conn < CONNECTIONS; conn++) begin
        open[conn] = 0;
        una[conn] = 0;
        nxt[conn] = 0;
        last_applied_wupd[conn] = -1000;
      end
      unapplied_wupd.delete();
      nodes.delete();
      by_key.delete();
      holders.delete();
      by_conn.delete();
      order_last.delete();
      order_previous.delete();
      strict_updates.delete();
      for (int s = 0; s < SLICES; s++) begin
        accepted[s] = 0;
        fetched[s] = 0;
        outside_low[s] = 0;
        outside_high[s] = 0;
        duplicate_low[s] = 0;
        duplicate_high[s] = 0;
        discard_low[s] = 0;
        discard_high[s] = 0;
      end
      ignore_fetch_until = cycle + RESET_GRACE;
    endfunction

    // event queue kept in order of cycle, fetches first within a cycle
    function void insert_event(event_t item);
      int position;
      position = events.size();
      while (position > 0 && (events[position - 1].cycle > item.cycle ||
             (events[position - 1].cycle == item.cycle && int'(events[position - 1].kind) > int'(item.kind)))) begin
        position--;
      end
      events.insert(position, item);
    endfunction

    // acceptance at the pins

    function void accept_nack(longint cycle, int lane, logic [63:0] data, bit lost);
      event_t item;
      int conn;
      conn = data[NACK_CONN_LSB +: CONN_BITS];
      item.kind = EVENT_NACK;
      item.cycle = cycle;
      item.transfer_cycle = cycle;
      item.lane = lane;
      item.data = data;
      item.enabled = slice_enable[conn % SLICES] && !lost;
      pin_last_nack[conn] = cycle;
      total_nacks++;
      insert_event(item);
    endfunction

    function void accept_wupd(longint cycle, int lane, logic [47:0] data, bit lost);
      event_t item;
      int conn;
      int value;
      conn = data[WUPD_CONN_LSB +: CONN_BITS];
      value = data[WUPD_VALUE_LSB +: PSN_BITS];
      item.kind = EVENT_WUPD;
      item.cycle = cycle;
      item.transfer_cycle = cycle;
      item.lane = lane;
      item.data = {16'd0, data};
      item.enabled = slice_enable[conn % SLICES] && !lost;
      if (item.enabled) begin
        unapplied_wupd[conn].push_back(cycle);
        pin_last_wupd[conn] = cycle;
        case (data[WUPD_OP_LSB +: 2])
          WUPD_OPEN: begin
            pin_open[conn] = 1;
            pin_una[conn] = value;
            pin_nxt[conn] = value;
          end
          WUPD_SENT: pin_nxt[conn] = value;
          WUPD_ACK: pin_una[conn] = value;
          default: pin_open[conn] = 0;
        endcase
      end
      insert_event(item);
    endfunction

    // first_valid is the edge at which the port's output flop loaded the fetch
    function void accept_fetch(longint first_valid, longint cycle, int port, logic [63:0] data);
      event_t item;
      item.kind = EVENT_FETCH;
      item.cycle = first_valid;
      item.transfer_cycle = cycle;
      item.lane = port;
      item.data = data;
      item.enabled = 1;
      total_fetches++;
      insert_event(item);
    endfunction

    function void core_reset(longint cycle);
      event_t item;
      item.kind = EVENT_CORE_RESET;
      item.cycle = cycle;
      item.transfer_cycle = cycle;
      item.lane = 0;
      item.data = '0;
      item.enabled = 1;
      reset_state(cycle);
      insert_event(item);
    endfunction

    // checked processing, limit is the newest cycle that may be processed

    function void advance(longint limit);
      event_t item;
      while (events.size() > 0 && events[0].cycle <= limit) begin
        item = events.pop_front();
        case (item.kind)
          EVENT_NACK: process_nack(item);
          EVENT_WUPD: process_wupd(item);
          EVENT_FETCH: process_fetch(item);
          default: clear_checked_state(item.cycle);
        endcase
      end
    endfunction

    function void flush();
      if (events.size() > 0) begin
        advance(events[events.size() - 1].cycle);
      end
    endfunction

    function int add_node(event_t item, int conn, int psn, int class_index, bit certain);
      node_t node;
      int id;
      longint key;
      int bit_index;
      id = next_node++;
      key = (longint'(conn) << PSN_BITS) | psn;
      bit_index = conn * 256 + (psn & 255);
      node.conn = conn;
      node.psn = psn;
      node.class_index = class_index;
      node.lane = item.lane;
      node.accepted = item.cycle;
      node.live = certain;
      node.certain = certain;
      node.strict = 0;
      node.holds_bit = 1;
      node.doomed_at = -1;
      nodes[id] = node;
      by_key[key].push_back(id);
      holders[bit_index].push_back(id);
      by_conn[conn].push_back(id);
      if (certain) begin
        total_queued++;
      end
      return id;
    endfunction

    function void release_bit(int id);
      int bit_index;
      if (!nodes[id].holds_bit) begin
        return;
      end
      nodes[id].holds_bit = 0;
      bit_index = nodes[id].conn * 256 + (nodes[id].psn & 255);
      for (int i = 0; i < holders[bit_index].size(); i++) begin
        if (holders[bit_index][i] == id) begin
          holders[bit_index].delete(i);
          break;
        end
      end
    endfunction

    function void doom(int id, longint cycle);
      doom_node(id, cycle);
      release_bit(id);
    endfunction

    // a node outside the window after a SENT moved nxt back is discarded, and its bit stays set
    function void doom_node(int id, longint cycle);
      int ahead;
      if (nodes[id].certain && cycle - nodes[id].accepted >= NACK_ORDER_GAP) begin
        if (nodes[id].doomed_at < 0) begin
          nodes[id].doomed_at = cycle;
        end
        if (strict_updates.exists(nodes[id].conn) && !nodes[id].strict && nodes[id].live) begin
          nodes[id].strict = 1;
          total_strict++;
          ahead = nodes_ahead(id);
          if (ahead < STRICT_MARGIN) begin
            fail($sformatf("test setup: connection %0d psn %06h has only %0d nodes ahead in its queue at the update, %0d needed to be sure it is still queued",
                           nodes[id].conn, nodes[id].psn, ahead, STRICT_MARGIN));
          end
        end
      end
      nodes[id].live = 0;
    endfunction

    // unfetched nodes of the same slice and queue accepted earlier on the same lane, so surely queued earlier
    function int nodes_ahead(int id);
      int count;
      count = 0;
      foreach (nodes[other]) begin
        if (other != id && nodes[other].conn % SLICES == nodes[id].conn % SLICES && nodes[other].lane == nodes[id].lane &&
            nodes[other].class_index == nodes[id].class_index && nodes[other].accepted < nodes[id].accepted) begin
          count++;
        end
      end
      return count;
    endfunction

    // every node that an update of this connection discards must not be fetched
    function void set_strict_updates(int conn);
      strict_updates[conn] = 1;
    endfunction

    function void remove_node(int id);
      longint key;
      int conn;
      conn = nodes[id].conn;
      key = (longint'(conn) << PSN_BITS) | nodes[id].psn;
      release_bit(id);
      for (int i = 0; i < by_key[key].size(); i++) begin
        if (by_key[key][i] == id) begin
          by_key[key].delete(i);
          break;
        end
      end
      if (by_key[key].size() == 0) begin
        by_key.delete(key);
      end
      for (int i = 0; i < by_conn[conn].size(); i++) begin
        if (by_conn[conn][i] == id) begin
          by_conn[conn].delete(i);
          break;
        end
      end
      nodes.delete(id);
    endfunction

    function bit racing_update(int conn, longint cycle);
      if (cycle - last_applied_wupd[conn] < ORDER_GAP) begin
        return 1;
      end
      if (unapplied_wupd.exists(conn) && unapplied_wupd[conn].size() > 0 &&
          unapplied_wupd[conn][0] - cycle < NACK_ORDER_GAP) begin
        return 1;
      end
      return 0;
    endfunction

    function void process_nack(event_t item);
      int conn;
      int psn;
      int class_index;
      int slice;
      int bit_index;
      bit certain_duplicate;
      bit certain_stuck;
      int id;
      conn = item.data[NACK_CONN_LSB +: CONN_BITS];
      psn = item.data[NACK_PSN_LSB +: PSN_BITS];
      class_index = nack_class(item.data);
      slice = conn % SLICES;
      bit_index = conn * 256 + (psn & 255);
      if (!item.enabled) begin
        return;
      end
      accepted[slice]++;

      // a window update of the same connection closer than the order gap
      if (racing_update(conn, item.cycle)) begin
        outside_high[slice]++;
        duplicate_high[slice]++;
        void'(add_node(item, conn, psn, class_index, 0));
        return;
      end

      if (!in_window(open[conn], una[conn], nxt[conn], psn)) begin
        outside_low[slice]++;
        outside_high[slice]++;
        return;
      end

      if (!holders.exists(bit_index) || holders[bit_index].size() == 0) begin
        void'(add_node(item, conn, psn, class_index, 1));
        return;
      end

      // a second NACK of the same PSN in one cycle on a higher lane, or soon after on the same lane
      certain_duplicate = 0;
      for (int i = 0; i < holders[bit_index].size(); i++) begin
        id = holders[bit_index][i];
        if (nodes[id].certain && nodes[id].live) begin
          if (quiet_rules && nodes[id].accepted == item.cycle && nodes[id].lane < item.lane) begin
            certain_duplicate = 1;
          end
          if (quiet_rules && nodes[id].lane == item.lane && item.cycle - nodes[id].accepted <= 2) begin
            certain_duplicate = 1;
          end
        end
      end
      // a bit whose nodes are all sure to be discarded stays set
      certain_stuck = 1;
      for (int i = 0; i < holders[bit_index].size(); i++) begin
        if (!nodes[holders[bit_index][i]].strict) begin
          certain_stuck = 0;
        end
      end
      if (certain_duplicate || certain_stuck) begin
        duplicate_low[slice]++;
        duplicate_high[slice]++;
        return;
      end

      // the node may be in the dequeue pipeline already, so either outcome is allowed
      duplicate_high[slice]++;
      void'(add_node(item, conn, psn, class_index, 0));
    endfunction

    function void process_wupd(event_t item);
      int conn;
      int value;
      int distance;
      int ids [$];
      int bit_index;
      conn = item.data[WUPD_CONN_LSB +: CONN_BITS];
      value = item.data[WUPD_VALUE_LSB +: PSN_BITS];
      if (!item.enabled) begin
        return;
      end
      if (unapplied_wupd.exists(conn) && unapplied_wupd[conn].size() > 0) begin
        unapplied_wupd[conn].delete(0);
      end
      last_applied_wupd[conn] = item.cycle;
      if (by_conn.exists(conn)) begin
        ids = by_conn[conn];
      end
      case (item.data[WUPD_OP_LSB +: 2])
        WUPD_OPEN: begin
          foreach (ids[i]) begin
            doom(ids[i], item.cycle);
          end
          open[conn] = 1;
          una[conn] = value;
          nxt[conn] = value;
        end
        WUPD_SENT: begin
          nxt[conn] = value;
          foreach (ids[i]) begin
            if (!in_window(open[conn], una[conn], nxt[conn], nodes[ids[i]].psn)) begin
              doom_node(ids[i], item.cycle);
            end
          end
        end
        WUPD_ACK: begin
          distance = (value - una[conn]) & PSN_MASK;
          foreach (ids[i]) begin
            if (distance >= 256 || ((nodes[ids[i]].psn - una[conn]) & PSN_MASK) < distance) begin
              doom(ids[i], item.cycle);
            end
          end
          una[conn] = value;
        end
        default: begin
          foreach (ids[i]) begin
            doom(ids[i], item.cycle);
          end
          open[conn] = 0;
        end
      endcase
    endfunction

    function void process_fetch(event_t item);
      int conn;
      int psn;
      int class_index;
      int slice;
      longint key;
      int chosen;
      int candidates;
      int live_other;
      int order_key;
      int previous_key;
      node_t node;
      int ids [$];
      logic [63:0] rest;
      now = item.transfer_cycle;
      conn = item.data[FETCH_CONN_LSB +: CONN_BITS];
      psn = item.data[FETCH_PSN_LSB +: PSN_BITS];
      class_index = item.data[FETCH_CLASS_LSB +: CLASS_BITS];
      rest = item.data >> (FETCH_CLASS_LSB + CLASS_BITS);
      slice = conn % SLICES;
      key = (longint'(conn) << PSN_BITS) | psn;
      if (item.transfer_cycle <= ignore_fetch_until) begin
        return;
      end
      fetched[slice]++;
      fetch_class_count[slice][class_index]++;
      if (rest != 0) begin
        fail($sformatf("fetch port %0d: word %016h has nonzero bits above the class", item.lane, item.data));
      end

      // prefer a node that must be fetched, then the oldest
      chosen = -1;
      candidates = 0;
      if (by_key.exists(key)) begin
        ids = by_key[key];
      end
      foreach (ids[i]) begin
        if (nodes[ids[i]].class_index == class_index) begin
          candidates++;
          if (chosen < 0) begin
            chosen = ids[i];
          end else if (nodes[ids[i]].strict == 0 && nodes[chosen].strict == 1) begin
            chosen = ids[i];
          end else if (nodes[ids[i]].live && !nodes[chosen].live && nodes[ids[i]].strict == nodes[chosen].strict) begin
            chosen = ids[i];
          end
        end
      end
      if (chosen < 0) begin
        fail($sformatf("fetch port %0d: connection %0d psn %06h class %0d first valid at cycle %0d has no queued NACK",
                       item.lane, conn, psn, class_index, item.cycle));
        return;
      end
      node = nodes[chosen];
      if (node.strict) begin
        fail($sformatf("fetch port %0d: connection %0d psn %06h class %0d was queued before an OPEN and should have been discarded",
                       item.lane, conn, psn, class_index));
      end
      if (quiet_rules && !node.live && node.doomed_at >= 0 && item.cycle >= node.doomed_at + OPEN_FETCH_GAP) begin
        fail($sformatf("fetch port %0d: connection %0d psn %06h first valid at cycle %0d, %0d cycles after an update that made its node stale or outside the window",
                       item.lane, conn, psn, item.cycle, item.cycle - node.doomed_at));
      end

      // a queued NACK of the same PSN and another class lost a free order race
      if (!node.live) begin
        foreach (ids[i]) begin
          if (ids[i] != chosen && nodes[ids[i]].live && nodes[ids[i]].class_index != class_index &&
              nodes[ids[i]].lane != node.lane && nodes[ids[i]].accepted != node.accepted) begin
            nodes[ids[i]].live = 0;
          end
        end
      end

      // order per port within one queue
      if (node.live && candidates == 1) begin
        order_key = (((item.lane * SLICES + slice) * QUEUES + class_index) * 4) + node.lane;
        if (order_last.exists(order_key) && order_last[order_key] > node.accepted) begin
          fail($sformatf("fetch port %0d: slice %0d queue %0d left out of order, psn %06h of connection %0d accepted on lane %0d at cycle %0d follows a NACK accepted on that lane at cycle %0d",
                         item.lane, slice, class_index, psn, conn, node.lane, node.accepted, order_last[order_key]));
        end else begin
          order_last[order_key] = node.accepted;
        end
        previous_key = (item.lane * SLICES + slice) * QUEUES + class_index;
        if (order_previous.exists(previous_key) && order_previous[previous_key].conn == conn &&
            order_previous[previous_key].accepted == node.accepted && order_previous[previous_key].lane > node.lane) begin
          fail($sformatf("fetch port %0d: connection %0d NACKs of one cycle left against lane order", item.lane, conn));
        end
        order_previous[previous_key].conn = conn;
        order_previous[previous_key].accepted = node.accepted;
        order_previous[previous_key].lane = node.lane;
      end

      // a free duplicate that the spec decides once the pick is known
      if (quiet_rules && node.holds_bit) begin
        resolve_duplicates(node.conn * 256 + (node.psn & 255), chosen, item.cycle);
      end
      remove_node(chosen);
    endfunction

    // without backlog a NACK accepted NACK_TO_S2 or more cycles before the pick is a duplicate
    function void resolve_duplicates(int bit_index, int fetched_id, longint first_valid);
      int ids [$];
      ids = holders[bit_index];
      foreach (ids[i]) begin
        if (ids[i] != fetched_id && !nodes[ids[i]].certain && nodes[ids[i]].accepted > nodes[fetched_id].accepted &&
            nodes[ids[i]].accepted <= first_valid - PICK_TO_PORT - NACK_TO_S2) begin
          duplicate_low[nodes[ids[i]].conn % SLICES]++;
          remove_node(ids[i]);
        end
      end
    endfunction

    // at quiescence every node that must be fetched has been, and the rest were discarded or never queued
    function int settle();
      int lost;
      int ids [$];
      int slice;
      lost = 0;
      flush();
      foreach (nodes[id]) begin
        ids.push_back(id);
      end
      foreach (ids[i]) begin
        slice = nodes[ids[i]].conn % SLICES;
        if (nodes[ids[i]].live) begin
          lost++;
          fail($sformatf("connection %0d psn %06h class %0d accepted on lane %0d at cycle %0d was never fetched",
                         nodes[ids[i]].conn, nodes[ids[i]].psn, nodes[ids[i]].class_index, nodes[ids[i]].lane,
                         nodes[ids[i]].accepted));
        end else if (nodes[ids[i]].certain) begin
          discard_low[slice]++;
          discard_high[slice]++;
        end else begin
          discard_high[slice]++;
        end
        remove_node(ids[i]);
      end
      return lost;
    endfunction

    function int queued_count(int conn);
      if (!by_conn.exists(conn)) begin
        return 0;
      end
      return by_conn[conn].size();
    endfunction

    function int pending_nodes();
      return nodes.size();
    endfunction

    // counter range for slice s and event e after settle
    function void counter_range(int slice, int event_index, output int low, output int high);
      case (event_index)
        EVT_DUPLICATE: begin
          low = duplicate_low[slice];
          high = duplicate_high[slice];
        end
        EVT_OUTSIDE: begin
          low = outside_low[slice];
          high = outside_high[slice];
        end
        default: begin
          low = discard_low[slice];
          high = discard_high[slice];
        end
      endcase
    endfunction

    // every accepted NACK is an outside, a duplicate, a fetch or a discard
    function int conservation(int slice);
      return (accepted[slice] - fetched[slice]) & 16'hFFFF;
    endfunction

  endclass

endpackage
