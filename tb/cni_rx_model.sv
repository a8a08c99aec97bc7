`timescale 1ns/1ps
package cni_rx_model_pkg;

  // LINK FORMAT
  localparam logic [63:0] MARKER = 64'hA5C3_0F96_5A3C_F069;
  localparam logic [57:0] SCRAMBLER_SEED = 58'h155_5555_5555_5555;

  localparam logic [3:0] KIND_IDLE = 4'd0;
  localparam logic [3:0] KIND_HEADER = 4'd1;
  localparam logic [3:0] KIND_DATA0 = 4'd2;
  localparam logic [3:0] KIND_DATA1 = 4'd3;
  localparam logic [3:0] KIND_REPLAY = 4'd4;

  localparam int CLASS_REQUEST = 0;
  localparam int CLASS_SNOOP = 1;
  localparam int CLASS_RESPONSE = 2;

  // REGISTER MAP
  localparam logic [15:0] ADDR_LINK_CONTROL = 16'h0000;
  localparam logic [15:0] ADDR_LINK_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_ERROR = 16'h0008;
  localparam logic [15:0] ADDR_LANE_MAP = 16'h000C;
  localparam logic [15:0] ADDR_REQ_SPLIT = 16'h0010;
  localparam logic [15:0] ADDR_SNP_SPLIT = 16'h0014;
  localparam logic [15:0] ADDR_RSP_SPLIT = 16'h0018;
  localparam logic [15:0] ADDR_CREDIT_LIMIT = 16'h0020;
  localparam logic [15:0] ADDR_CREDIT_WITHHELD = 16'h0040;

  localparam int ERROR_REFUSED = 0;

  // CRC-16/CCITT, bit 239 first
  function automatic logic [15:0] crc16(logic [239:0] bits);
    logic [15:0] crc;
    logic feedback;
    crc = 16'hFFFF;
    for (int i = 239; i >= 0; i--) begin
      feedback = crc[15] ^ bits[i];
      crc = {crc[14:0], 1'b0};
      if (feedback)
        crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  // Same polynomial over whole bytes, for the check value of the standard
  function automatic logic [15:0] crc16_bytes(string text);
    logic [15:0] crc;
    logic feedback;
    crc = 16'hFFFF;
    for (int b = 0; b < text.len(); b++)
      for (int i = 7; i >= 0; i--) begin
        feedback = crc[15] ^ text[b][i];
        crc = {crc[14:0], 1'b0};
        if (feedback)
          crc = crc ^ 16'h1021;
      end
    return crc;
  endfunction

  // 64 keystream bits of one lane word, with the scrambler state after them
  function automatic logic [121:0] keystream(logic [57:0] state);
    logic [63:0] key;
    logic k;
    for (int i = 0; i < 64; i++) begin
      k = state[57] ^ state[38];
      key[i] = k;
      state = {state[56:0], k};
    end
    return {state, key};
  endfunction

  function automatic logic [255:0] seal(logic [239:0] payload);
    return {crc16(payload), payload};
  endfunction

  function automatic logic [127:0] make_header(int cls, bit network, bit data, logic [11:0] id,
                                               logic [111:0] rest);
    logic [1:0] class_bits;
    class_bits = cls[1:0];
    return {class_bits, network, data, id, rest};
  endfunction

  function automatic logic [235:0] random_body();
    logic [235:0] body;
    for (int i = 0; i < 8; i++)
      body[32*i +: 32] = $urandom();
    return body;
  endfunction

  // MESH BEATS
  function automatic logic [319:0] header_beat(logic [127:0] header, bit last);
    return {4'd1, last, header[127:126], header[125], header[123:112], 44'd0, 128'd0, header};
  endfunction

  function automatic logic [319:0] data_beat(logic [127:0] header, int half, logic [511:0] line);
    logic [3:0] kind;
    kind = (half == 0) ? 4'd2 : 4'd3;
    return {kind, half == 1, header[127:126], header[125], header[123:112], 44'd0, line[256*half +: 256]};
  endfunction

  function automatic int credit_type(int cls, bit network);
    return 2 * cls + network;
  endfunction

  // RECEIVER REFERENCE
  // Takes the counted flits in sequence order, exactly once each, and predicts the mesh beats per class and
  // network, the open messages, and the entries that hold credits. Each message keeps the sequence of its
  // last flit, so a link fall can tell what counted before the final E. The per-queue orders are ring buffers
  // because Verilator 5.046 loses entries on push_back and pop_front of a queue array element with a
  // variable index.
  class cni_rx_reference;
    localparam int POOL = 4096;

    logic [127:0] header [POOL];
    logic [511:0] line [POOL];
    bit [1:0] halves [POOL];
    bit is_data [POOL];
    int last_sequence [POOL];
    int pool_next;
    int ring [6][POOL];
    int ring_head [6];
    int ring_tail [6];
    int open_index [4096];
    int open_count;
    int outstanding [8];
    int response_current;
    int response_beat;
    int bad_class_count;
    int unmatched_count;
    int tracker_full_count;
    int discarded_count;
    int beats_delivered;
    int messages_delivered;
    string error_text;

    function new();
      foreach (open_index[i])
        open_index[i] = -1;
      foreach (ring_head[q]) begin
        ring_head[q] = 0;
        ring_tail[q] = 0;
      end
      foreach (outstanding[t])
        outstanding[t] = 0;
      pool_next = 0;
      open_count = 0;
      response_current = -1;
      response_beat = 0;
      bad_class_count = 0;
      unmatched_count = 0;
      tracker_full_count = 0;
      discarded_count = 0;
      beats_delivered = 0;
      messages_delivered = 0;
      error_text = "";
    endfunction

    function int pending_messages();
      int total;
      total = 0;
      for (int q = 0; q < 6; q++)
        total += ring_tail[q] - ring_head[q];
      return total;
    endfunction

    function int queued(int cls, bit network);
      return ring_tail[2 * cls + network] - ring_head[2 * cls + network];
    endfunction

    function void accept(logic [239:0] payload, int sequence_number);
      logic [3:0] kind;
      logic [235:0] body;
      int cls;
      bit network;
      bit data;
      int id;
      int index;
      kind = payload[239:236];
      body = payload[235:0];

      if (kind == KIND_HEADER) begin
        cls = body[235:234];
        network = body[233];
        data = body[232] && cls == CLASS_RESPONSE;
        id = body[231:220];
        if (cls == 3) begin
          bad_class_count++;
          return;
        end
        if (data && open_count == 64) begin
          tracker_full_count++;
          return;
        end
        index = pool_next;
        pool_next = (pool_next + 1) % POOL;
        header[index] = body[235:108];
        is_data[index] = data;
        last_sequence[index] = sequence_number;
        halves[index] = 0;
        line[index] = '0;
        push(2 * cls + network, index);
        outstanding[credit_type(cls, network)]++;
        if (data) begin
          if (open_index[id] != -1)
            error_text = $sformatf("reference: transaction ID %03h opened twice", id);
          line[index][28*8 +: 32] = body[31:0];
          line[index][60*8 +: 32] = body[63:32];
          open_index[id] = index;
          open_count++;
          outstanding[6 + network]++;
        end
      end else if (kind == KIND_DATA0 || kind == KIND_DATA1) begin
        id = body[235:224];
        index = open_index[id];
        if (index == -1) begin
          unmatched_count++;
          return;
        end
        last_sequence[index] = sequence_number;
        if (kind == KIND_DATA0) begin
          line[index][0 +: 224] = body[223:0];
          halves[index][0] = 1'b1;
        end else begin
          line[index][256 +: 224] = body[223:0];
          halves[index][1] = 1'b1;
        end
        if (halves[index] == 2'b11) begin
          open_index[id] = -1;
          open_count--;
        end
      end
    endfunction

    function void push(int q, int index);
      if (ring_tail[q] - ring_head[q] == POOL)
        error_text = "reference: message pool overrun";
      ring[q][ring_tail[q] % POOL] = index;
      ring_tail[q]++;
    endfunction

    function int pop(int q);
      int index;
      index = ring[q][ring_head[q] % POOL];
      ring_head[q]++;
      return index;
    endfunction

    // Returns an empty string when the beat is the one expected
    function string check_request_beat(logic [319:0] beat);
      int cls;
      bit network;
      int index;
      logic [319:0] expected;
      cls = beat[314:313];
      network = beat[312];
      if (cls > CLASS_SNOOP)
        return $sformatf("mreq beat of class %0d", cls);
      if (queued(cls, network) == 0)
        return $sformatf("mreq beat for class %0d network %0d with no message expected: %h", cls, network, beat);
      index = pop(2 * cls + network);
      expected = header_beat(header[index], 1'b1);
      if (beat !== expected)
        return $sformatf("mreq class %0d network %0d beat %h, expected %h", cls, network, beat, expected);
      outstanding[credit_type(cls, network)]--;
      beats_delivered++;
      messages_delivered++;
      return "";
    endfunction

    function string check_response_beat(logic [319:0] beat);
      int cls;
      bit network;
      int index;
      logic [319:0] expected;
      if (response_current != -1) begin
        index = response_current;
        expected = data_beat(header[index], response_beat, line[index]);
        if (beat !== expected)
          return $sformatf("mrsp data beat %0d of ID %03h is %h, expected %h", response_beat, header[index][123:112],
                           beat, expected);
        beats_delivered++;
        if (response_beat == 1) begin
          response_current = -1;
          outstanding[6 + header[index][125]]--;
          messages_delivered++;
        end else
          response_beat = 1;
        return "";
      end

      cls = beat[314:313];
      network = beat[312];
      if (cls != CLASS_RESPONSE || beat[319:316] != 4'd1)
        return $sformatf("mrsp beat %h where a response header beat is expected", beat);
      if (queued(cls, network) == 0)
        return $sformatf("mrsp beat for network %0d with no message expected: %h", network, beat);
      index = pop(2 * cls + network);
      expected = header_beat(header[index], !is_data[index]);
      if (beat !== expected)
        return $sformatf("mrsp network %0d header beat %h, expected %h", network, beat, expected);
      if (is_data[index] && halves[index] != 2'b11)
        return $sformatf("mrsp data message ID %03h leaves before its line is complete", header[index][123:112]);
      outstanding[credit_type(cls, network)]--;
      beats_delivered++;
      if (is_data[index]) begin
        response_current = index;
        response_beat = 0;
      end else
        messages_delivered++;
      return "";
    endfunction

    // Link disabled: a message whose flits all counted before the final E drains, every other goes
    function void discard_at_fall(int final_sequence);
      int kept;
      int index;
      for (int q = 0; q < 6; q++) begin
        kept = ring_head[q];
        for (int i = ring_head[q]; i < ring_tail[q]; i++) begin
          index = ring[q][i % POOL];
          if (last_sequence[index] >= final_sequence || (is_data[index] && halves[index] != 2'b11)) begin
            discarded_count++;
            outstanding[q]--;
            if (is_data[index])
              outstanding[6 + q % 2]--;
          end else begin
            ring[q][kept % POOL] = index;
            kept++;
          end
        end
        ring_tail[q] = kept;
      end
      foreach (open_index[i])
        open_index[i] = -1;
      open_count = 0;
    endfunction

    // Core reset: nothing in the block survives
    function void clear();
      for (int q = 0; q < 6; q++) begin
        discarded_count += ring_tail[q] - ring_head[q];
        ring_head[q] = ring_tail[q];
      end
      foreach (open_index[i])
        open_index[i] = -1;
      open_count = 0;
      foreach (outstanding[t])
        outstanding[t] = 0;
      response_current = -1;
    endfunction
  endclass

  // TRANSMITTER
  // Builds flits and lane words under the transmitter rules: credits, open messages, half-sent messages,
  // the 127-flit window, replay on request, and restart on tx_link_ready.
  class cni_rx_transmitter;
    cni_rx_reference reference;
    string error_text = "";

    // link state as seen on tx_ outputs
    bit link_up = 0;
    int credit [8];
    int next_new = 0;
    int send_pointer = 0;
    int acknowledged = 0;
    logic [239:0] store [256];
    bit replay_pending = 0;
    int replay_from = 0;

    // wire
    logic [57:0] scrambler [4];
    int lane_map [4];
    int cycle = 0;
    int marker_phase = 0;
    int gap_period = 0;

    // open data messages
    logic [11:0] open_id [$];
    bit [1:0] open_sent [$];
    bit open_swap [$];
    logic [511:0] open_line [$];
    int half_sent = 0;
    bit id_busy [4096];
    int allocations = 0;

    // traffic
    int weight [5];
    int network_mask = 3;
    int group_size = 0;
    int group_count = 0;
    bit group_network = 0;
    bit in_data_phase = 0;
    bit pair_block = 0;
    bit block_pair = 0;
    int max_open = 64;
    bit hold_new = 0;
    bit refill = 0;
    bit half_next = 0;
    bit just_closed = 0;
    bit previous_closed = 0;

    // injection
    int corrupt_kind [5];
    int corrupt_cycle [$];
    bit invalid_kind_next = 0;
    int stray_replay_delta = 0;
    bit stray_replay_next = 0;
    bit bad_class_next = 0;
    bit unmatched_next = 0;
    bit overfill_next = 0;
    int stale_after_fall = 0;
    int stale_left = 0;

    // statistics
    int counted_sent = 0;
    int new_sent = 0;
    int idle_sent = 0;
    int window_blocked = 0;
    int credit_blocked = 0;
    int replays_sent = 0;
    int good_replays_sent = 0;
    int refills = 0;
    int corrupted = 0;
    int stale_sent = 0;

    function new(cni_rx_reference reference_model);
      reference = reference_model;
      for (int n = 0; n < 4; n++) begin
        lane_map[n] = n;
        scrambler[n] = SCRAMBLER_SEED + n;
      end
      foreach (credit[t])
        credit[t] = 0;
      foreach (corrupt_kind[k])
        corrupt_kind[k] = 0;
      foreach (id_busy[i])
        id_busy[i] = 0;
      weight = '{1, 1, 1, 1, 2};
    endfunction

    function int open_messages();
      return open_id.size();
    endfunction

    function bit idle_link();
      return send_pointer == next_new && acknowledged == next_new && !replay_pending;
    endfunction

    // CORE-SIDE OBSERVATION
    function void link_rise();
      link_up = 1;
      foreach (credit[t])
        credit[t] = 0;
      next_new = 0;
      send_pointer = 0;
      acknowledged = 0;
      replay_pending = 1;
      replay_from = 0;
      open_id.delete();
      open_sent.delete();
      open_swap.delete();
      open_line.delete();
      half_sent = 0;
      foreach (id_busy[i])
        id_busy[i] = 0;
      group_count = 0;
      in_data_phase = 0;
    endfunction

    function void link_fall();
      link_up = 0;
      stale_left = stale_after_fall;
      stale_after_fall = 0;
    endfunction

    function int logical(logic [7:0] sequence_number);
      return next_new - ((next_new - int'(sequence_number)) & 255);
    endfunction

    function void observe_ack(logic [7:0] ack);
      int value;
      if (!link_up)
        return;
      value = logical(ack);
      if (value < acknowledged)
        error_text = $sformatf("tx_ack_sequence moved back from %0d to %0d (logical)", acknowledged, value);
      else if (next_new - value > 128)
        error_text = $sformatf("tx_ack_sequence %0d is outside the window (next new flit %0d)", ack, next_new);
      else
        acknowledged = value;
    endfunction

    function void observe_retry(logic [7:0] sequence_number);
      int value;
      if (!link_up)
        return;
      value = logical(sequence_number);
      if (value < acknowledged || value > next_new)
        error_text = $sformatf("retry from %0d lies outside acknowledged %0d to next %0d", sequence_number,
                               acknowledged & 255, next_new & 255);
      replay_pending = 1;
      replay_from = value;
    endfunction

    function void observe_credit(int t);
      credit[t]++;
    endfunction

    // TRAFFIC
    function bit pick_network(int cls, bit need_data, output bit network);
      bit first;
      first = (network_mask == 3) ? bit'($urandom_range(0, 1)) : (network_mask == 2);
      for (int k = 0; k < 2; k++) begin
        network = first ^ k[0];
        if (!network_mask[network])
          continue;
        if (credit[credit_type(cls, network)] > 0 && (!need_data || credit[6 + network] > 0))
          return 1;
      end
      return 0;
    endfunction

    function logic [11:0] free_id();
      logic [11:0] id;
      do
        id = $urandom_range(0, 4095);
      while (id_busy[id]);
      return id;
    endfunction

    function logic [239:0] plain_header(int cls, bit network);
      logic [127:0] header;
      logic [111:0] rest;
      logic [63:0] spare;
      for (int i = 0; i < 4; i++)
        rest[28*i +: 28] = $urandom();
      spare = {$urandom(), $urandom()};
      header = make_header(cls, network, (cls == CLASS_RESPONSE) ? 1'b0 : bit'($urandom_range(0, 1)),
                           $urandom_range(0, 4095), rest);
      credit[credit_type(cls, network)]--;
      return {KIND_HEADER, header, 44'd0, spare};
    endfunction

    function logic [239:0] data_header(bit network);
      logic [127:0] header;
      logic [111:0] rest;
      logic [511:0] line;
      logic [11:0] id;
      for (int i = 0; i < 4; i++)
        rest[28*i +: 28] = $urandom();
      for (int i = 0; i < 16; i++)
        line[32*i +: 32] = $urandom();
      id = free_id();
      header = make_header(CLASS_RESPONSE, network, 1'b1, id, rest);
      id_busy[id] = 1;
      open_id.push_back(id);
      open_sent.push_back(2'b00);
      open_swap.push_back(allocations[0]);
      open_line.push_back(line);
      allocations++;
      credit[4 + network]--;
      credit[6 + network]--;
      return {KIND_HEADER, header, 44'd0, line[60*8 +: 32], line[28*8 +: 32]};
    endfunction

    function logic [239:0] data_flit(int slot, int half);
      logic [239:0] payload;
      logic [3:0] kind;
      kind = (half == 0) ? KIND_DATA0 : KIND_DATA1;
      payload = {kind, open_id[slot], open_line[slot][256*half +: 224]};
      if (open_sent[slot] == 2'b00) begin
        half_sent++;
        open_sent[slot][half] = 1'b1;
      end else begin
        half_sent--;
        just_closed = 1;
        id_busy[open_id[slot]] = 0;
        open_id.delete(slot);
        open_sent.delete(slot);
        open_swap.delete(slot);
        open_line.delete(slot);
      end
      return payload;
    endfunction

    // A move that writes bank pair `pair`: close a half-sent message, else open a new one
    function bit pair_move(bit pair, output int slot, output int half);
      foreach (open_id[i])
        if (open_sent[i] != 2'b00) begin
          half = open_sent[i][0] ? 1 : 0;
          if ((half[0] ^ open_swap[i]) == pair) begin
            slot = i;
            return 1;
          end
        end
      if (half_sent < 4)
        foreach (open_id[i])
          if (open_sent[i] == 2'b00) begin
            slot = i;
            half = pair ^ open_swap[i];
            return 1;
          end
      return 0;
    endfunction

    function bit pick_data_flit(output logic [239:0] payload);
      int closing [$];
      int opening [$];
      int slot;
      int half;
      if (open_id.size() == 0)
        return 0;
      if (pair_block) begin
        if (!pair_move(block_pair, slot, half)) begin
          block_pair = !block_pair;
          if (!pair_move(block_pair, slot, half))
            return 0;
        end
        payload = data_flit(slot, half);
        return 1;
      end
      foreach (open_id[i])
        if (open_sent[i] != 2'b00)
          closing.push_back(i);
        else if (half_sent < 4)
          opening.push_back(i);
      if (closing.size() == 0 && opening.size() == 0)
        return 0;
      if (opening.size() == 0 || (closing.size() > 0 && $urandom_range(0, 1))) begin
        slot = closing[$urandom_range(0, closing.size() - 1)];
        half = open_sent[slot][0] ? 1 : 0;
      end else begin
        slot = opening[$urandom_range(0, opening.size() - 1)];
        half = $urandom_range(0, 1);
      end
      payload = data_flit(slot, half);
      return 1;
    endfunction

    function bit pick_plain_header(output logic [239:0] payload);
      int total;
      int draw;
      int cls;
      bit network;
      total = weight[0] + weight[1] + weight[2];
      if (total == 0)
        return 0;
      draw = $urandom_range(0, total - 1);
      cls = (draw < weight[0]) ? 0 : (draw < weight[0] + weight[1]) ? 1 : 2;
      for (int k = 0; k < 3; k++) begin
        int c;
        c = (cls + k) % 3;
        if (weight[c] == 0)
          continue;
        if (pick_network(c, 0, network)) begin
          payload = plain_header(c, network);
          return 1;
        end
      end
      return 0;
    endfunction

    function bit can_open(bit network);
      return network_mask[network] && open_id.size() < max_open && credit[4 + network] > 0 &&
             credit[6 + network] > 0;
    endfunction

    // Grouped interleave: a group of data headers, then their data flits
    function bit pick_grouped(output logic [239:0] payload);
      bit network;
      for (int attempt = 0; attempt < 2; attempt++) begin
        if (!in_data_phase) begin
          network = group_network;
          if (!can_open(network) && network_mask == 3 && can_open(!network))
            network = !network;
          if (can_open(network)) begin
            payload = data_header(network);
            group_count++;
            if (group_count == group_size) begin
              in_data_phase = 1;
              group_count = 0;
              if (network_mask == 3)
                group_network = !group_network;
            end
            return 1;
          end
          if (open_id.size() == 0)
            break;
          in_data_phase = 1;
          group_count = 0;
        end
        if (pick_data_flit(payload))
          return 1;
        in_data_phase = 0;
      end
      return pick_plain_header(payload);
    endfunction

    function bit pick_random(output logic [239:0] payload);
      int total;
      int draw;
      int choice;
      bit network;
      if (refill) begin
        if (open_id.size() < max_open && pick_network(CLASS_RESPONSE, 1, network)) begin
          if (previous_closed)
            refills++;
          payload = data_header(network);
          return 1;
        end
        return pick_data_flit(payload);
      end
      total = 0;
      foreach (weight[i])
        total += weight[i];
      if (total == 0)
        return 0;
      draw = $urandom_range(0, total - 1);
      choice = 0;
      while (draw >= weight[choice]) begin
        draw -= weight[choice];
        choice++;
      end
      if (choice == 4 && pick_data_flit(payload))
        return 1;
      if (choice == 3 && open_id.size() < max_open && pick_network(CLASS_RESPONSE, 1, network)) begin
        payload = data_header(network);
        return 1;
      end
      if (choice < 3 && pick_plain_header(payload))
        return 1;
      if (weight[4] > 0 && pick_data_flit(payload))
        return 1;
      if (weight[3] > 0 && open_id.size() < max_open && pick_network(CLASS_RESPONSE, 1, network)) begin
        payload = data_header(network);
        return 1;
      end
      return pick_plain_header(payload);
    endfunction

    function bit new_flit(output logic [239:0] payload);
      logic [11:0] id;
      if (bad_class_next) begin
        bad_class_next = 0;
        payload = {KIND_HEADER, make_header(3, 0, 0, 12'h3A5, {28'h0, 84'h1}), 44'd0, 64'd0};
        return 1;
      end
      if (unmatched_next) begin
        unmatched_next = 0;
        id = free_id();
        payload = {KIND_DATA0, id, 224'hBAD};
        return 1;
      end
      // A data header beyond the 64 open messages, dropped by the block, which returns its two credits
      if (overfill_next) begin
        overfill_next = 0;
        id = free_id();
        credit[4]--;
        credit[6]--;
        payload = {KIND_HEADER, make_header(CLASS_RESPONSE, 0, 1, id, {28'h0, 84'h2}), 44'd0, 64'd0};
        return 1;
      end
      if (half_next) begin
        foreach (open_id[i])
          if (open_sent[i] == 2'b00) begin
            half_next = 0;
            payload = data_flit(i, 0);
            return 1;
          end
      end
      return group_size > 0 ? pick_grouped(payload) : pick_random(payload);
    endfunction

    // Flits of the last link-up period that arrive up to a round trip after a fall: idles, then a replay
    // start from 0 and headers from sequence 0 on as the last eight, none of them known to the reference
    function logic [239:0] stale_flit();
      logic [239:0] payload;
      if (stale_left > 8) begin
        payload = {KIND_IDLE, random_body()};
      end else if (stale_left == 8) begin
        payload = {KIND_REPLAY, random_body()};
        payload[7:0] = 8'd0;
      end else begin
        payload = {KIND_HEADER, make_header(CLASS_REQUEST, 0, 0, 12'($urandom()), {$urandom(), $urandom(),
                   $urandom(), 16'($urandom())}), 44'd0, 64'd0};
      end
      stale_left--;
      stale_sent++;
      return payload;
    endfunction

    // Notes whether the previous new flit closed a message, for the refill count
    function bit new_flit_after(output logic [239:0] payload);
      previous_closed = just_closed;
      just_closed = 0;
      return new_flit(payload);
    endfunction

    // The flit of one lane cycle (not a marker)
    function logic [255:0] next_flit();
      logic [239:0] payload;
      logic [255:0] flit;
      logic [3:0] kind;
      int bit_index;
      bit corrupt;
      bit stale;
      corrupt = 0;
      stale = stale_left > 0;
      if (corrupt_cycle.size() > 0 && corrupt_cycle[0] <= cycle) begin
        void'(corrupt_cycle.pop_front());
        corrupt = 1;
      end

      if (invalid_kind_next) begin
        invalid_kind_next = 0;
        payload = {4'($urandom_range(5, 15)), random_body()};
      end else if (stale_left > 0) begin
        payload = stale_flit();
      end else if (!link_up) begin
        payload = {KIND_IDLE, random_body()};
      end else if (replay_pending) begin
        replay_pending = 0;
        send_pointer = replay_from;
        payload = {KIND_REPLAY, random_body()};
        payload[7:0] = replay_from[7:0];
        replays_sent++;
      end else if (stray_replay_next && send_pointer == next_new) begin
        stray_replay_next = 0;
        payload = {KIND_REPLAY, random_body()};
        payload[7:0] = 8'(send_pointer + stray_replay_delta);
        if (stray_replay_delta < 0)
          send_pointer += stray_replay_delta;
      end else if (send_pointer < next_new) begin
        payload = store[send_pointer & 255];
        send_pointer++;
        counted_sent++;
      end else if (!hold_new && next_new - acknowledged <= 127 && new_flit_after(payload)) begin
        store[next_new & 255] = payload;
        reference.accept(payload, next_new);
        next_new++;
        send_pointer++;
        counted_sent++;
        new_sent++;
      end else begin
        if (!hold_new) begin
          if (next_new - acknowledged > 127)
            window_blocked++;
          else
            credit_blocked++;
        end
        payload = {KIND_IDLE, random_body()};
        idle_sent++;
        just_closed = 0;
      end

      kind = payload[239:236];
      if (kind <= KIND_REPLAY && corrupt_kind[kind] > 0) begin
        corrupt_kind[kind]--;
        corrupt = 1;
      end
      flit = seal(payload);
      if (corrupt) begin
        bit_index = $urandom_range(0, 255);
        flit[bit_index] = !flit[bit_index];
        corrupted++;
      end else if (payload[239:236] == KIND_REPLAY && !stale)
        good_replays_sent++;
      return flit;
    endfunction

    // Physical lane words of one lane cycle; valid low for a gap
    function void lane_cycle(output logic [63:0] word [4], output bit valid);
      logic [255:0] flit;
      logic [63:0] key;
      valid = 1;
      if (cycle % 512 == marker_phase) begin
        for (int p = 0; p < 4; p++)
          word[p] = MARKER;
        for (int n = 0; n < 4; n++)
          scrambler[n] = SCRAMBLER_SEED + n;
      end else if (gap_period > 0 && cycle % gap_period == gap_period / 2) begin
        valid = 0;
        for (int p = 0; p < 4; p++)
          word[p] = {$urandom(), $urandom()};
      end else begin
        flit = next_flit();
        for (int n = 0; n < 4; n++) begin
          {scrambler[n], key} = keystream(scrambler[n]);
          word[lane_map[n]] = flit[64*n +: 64] ^ key;
        end
      end
      cycle++;
    endfunction
  endclass

endpackage
