module qpe_address_gen
  import qpe_core_pkg::*;
#(
  parameter int LANES = 2,
  parameter int FMA_LATENCY = 5
) (
  input  logic                             clk,
  input  logic                             rst_n,

  // bundle from the sequencer
  input  logic                             bundle_valid,
  input  bundle_t                          bundle,
  output logic                             bundle_done,
  output bundle_t                          issue_bundle,

  // issue to the operand network
  output logic [LANES-1:0]                 issued,
  output logic [LANES-1:0][2:0]            half,
  output tag_t [LANES-1:0]                 issue_tag,
  output logic [LANES-1:0][7:0]            issue_entry,
  input  logic [LANES-1:0][REGISTERS-1:0]  register_busy,
  input  logic [5:0]                       divider_latency,
  output logic                             engine_idle,

  // result words read the primal memory directly while the engine is idle
  input  logic                             direct_read,
  input  logic [7:0]                       direct_address,

  // memory writes from the write-back stage
  input  logic [MEMORIES-1:0]              write_request,
  input  logic [MEMORIES-1:0][7:0]         write_address,
  input  logic [MEMORIES-1:0][1:0]         write_half,

  // memory load words while idle
  input  logic                             load_write,
  input  logic                             load_memory,
  input  logic [7:0]                       load_address,

  // memory ports
  output logic [MEMORIES-1:0]              memory_request,
  output logic [MEMORIES-1:0]              memory_write,
  output logic [MEMORIES-1:0][1:0]         memory_half,
  output logic [MEMORIES-1:0][7:0]         memory_address
);

  localparam int SLOTS = 32;
  localparam int LANE_SLOTS = 16;

  logic [MEMORIES-1:0][SLOTS-1:0]  memory_reserved;
  logic [SLOTS-1:0]                 bus_reserved;
  logic [LANES-1:0][LANE_SLOTS-1:0] lane_reserved;
  logic [LANES-1:0]                 issued_before;
  logic [5:0]                       broadcast_count;
  logic [5:0]                       scalar_count;
  logic [5:0]                       quotient_count;

  // lane addresses of the waiting bundle, registered with it in front of the issue check
  operand_t [2:0]              next_ports;
  logic [LANES-1:0][2:0]       next_uses;
  logic [LANES-1:0][2:0][7:0]  next_word;
  logic [LANES-1:0][2:0]       next_half;
  logic [LANES-1:0][7:0]       next_destination;
  logic [LANES-1:0][7:0]       next_copy;
  tag_t [LANES-1:0]            next_tag;
  logic [LANES-1:0][7:0]       next_entry;

  assign next_ports[0] = bundle.a;
  assign next_ports[1] = bundle.b;
  assign next_ports[2] = bundle.c;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [8:0] destination_value;
      logic [8:0] copy_value;
      for (int port = 0; port < 3; port++) begin
        logic [8:0] value;
        value = next_ports[port].address + 9'(bundle.first + 5'(lane)) * 9'(next_ports[port].stride);
        next_word[lane][port] = value[8:1];
        next_half[lane][port] = value[0];
        next_uses[lane][port] = next_ports[port].source == SOURCE_MEMORY;
        if (port == 2 && bundle.diagonal && bundle.diagonal_lane != 2'(lane)) begin
          next_uses[lane][port] = 1'b0;
        end
      end
      destination_value = bundle.d.address + 9'(bundle.first + 5'(lane)) * 9'(bundle.d.stride);
      copy_value = bundle.d.copy_address + 9'(bundle.first + 5'(lane)) * 9'(bundle.d.stride);
      next_destination[lane] = destination_value[8:1];
      next_copy[lane] = copy_value[8:1];
      next_tag[lane].register_write = bundle.d.register_write;
      next_tag[lane].register_index = bundle.d.register_index;
      next_tag[lane].memory_write = bundle.d.memory_write;
      next_tag[lane].memory = bundle.d.memory;
      next_tag[lane].address = destination_value;
      next_tag[lane].copy_write = bundle.d.copy_write;
      next_tag[lane].copy_memory = bundle.d.copy_memory;
      next_tag[lane].copy_address = copy_value;
      next_tag[lane].sink = bundle.d.sink;
      next_tag[lane].broadcast = bundle.d.broadcast && bundle.d.broadcast_lane == 2'(lane);
      next_tag[lane].gradient = bundle.d.gradient;
      next_tag[lane].quiet = bundle.op == OP_MOVE;
      next_entry[lane] = {bundle.entry[7:4], bundle.entry[3:0] + 4'(lane)};
    end
  end

  // per memory, the word each lane reads and writes and whether two lanes agree, so that the
  // issue check only combines flags; the generator never reads two words of one memory in one lane
  logic [LANES-1:0][MEMORIES-1:0]       next_reads;
  logic [LANES-1:0][MEMORIES-1:0][7:0]  next_read_word;
  logic [LANES-1:0][MEMORIES-1:0]       next_writes;
  logic [LANES-1:0][MEMORIES-1:0][7:0]  next_write_word;
  logic [LANES-1:0][LANES-1:0][MEMORIES-1:0] next_read_same;
  logic [LANES-1:0][LANES-1:0][MEMORIES-1:0] next_write_same;

  always_comb begin
    next_reads = '0;
    next_read_word = '0;
    next_writes = '0;
    next_write_word = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int port = 0; port < 3; port++) begin
        if (next_uses[lane][port]) begin
          next_reads[lane][next_ports[port].memory] = 1'b1;
          next_read_word[lane][next_ports[port].memory] = next_word[lane][port];
        end
      end
      if (bundle.d.memory_write) begin
        next_writes[lane][bundle.d.memory] = 1'b1;
        next_write_word[lane][bundle.d.memory] = next_destination[lane];
      end
      if (bundle.d.copy_write) begin
        next_writes[lane][bundle.d.copy_memory] = 1'b1;
        next_write_word[lane][bundle.d.copy_memory] = next_copy[lane];
      end
    end
    for (int first = 0; first < LANES; first++) begin
      for (int second = 0; second < LANES; second++) begin
        for (int memory = 0; memory < MEMORIES; memory++) begin
          next_read_same[first][second][memory] = next_read_word[first][memory] == next_read_word[second][memory];
          next_write_same[first][second][memory] = next_write_word[first][memory] == next_write_word[second][memory];
        end
      end
    end
  end

  logic                                 waiting;
  bundle_t                              current;
  logic [LANES-1:0][MEMORIES-1:0]       reads;
  logic [LANES-1:0][MEMORIES-1:0][7:0]  read_word_of;
  logic [LANES-1:0][MEMORIES-1:0]       writes;
  logic [LANES-1:0][LANES-1:0][MEMORIES-1:0] read_same;
  logic [LANES-1:0][LANES-1:0][MEMORIES-1:0] write_same;
  logic                        advance;
  logic                        current_done;

  assign advance = !waiting || current_done;
  assign bundle_done = bundle_valid && advance;
  assign issue_bundle = current;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 1'b0;
    end else if (advance) begin
      waiting <= bundle_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && bundle_valid) begin
      current <= bundle;
      reads <= next_reads;
      read_word_of <= next_read_word;
      writes <= next_writes;
      read_same <= next_read_same;
      write_same <= next_write_same;
      half <= next_half;
      issue_tag <= next_tag;
      issue_entry <= next_entry;
    end
  end

  // latency of the operation, from operand capture to result
  logic        is_divider_op;
  logic [5:0]  latency;
  logic [5:0]  memory_slot;
  logic [5:0]  lane_slot;

  assign is_divider_op = current.op == OP_DIVIDE || current.op == OP_SQRT;

  always_comb begin
    if (is_divider_op) begin
      latency = divider_latency;
    end else if (in_lane(current.op, current.check)) begin
      latency = 6'(FMA_LATENCY);
    end else begin
      latency = 6'd1;
    end
  end

  assign memory_slot = latency + 6'd6;
  assign lane_slot = latency + 6'd5;

  operand_t [2:0] ports;

  assign ports[0] = current.a;
  assign ports[1] = current.b;
  assign ports[2] = current.c;

  // conditions shared by all lanes
  logic fence_clear;
  logic specials_ready;

  always_comb begin
    fence_clear = 1'b1;
    for (int memory = 0; memory < MEMORIES; memory++) begin
      if (current.fence[memory] && memory_reserved[memory] != '0) begin
        fence_clear = 1'b0;
      end
    end
    specials_ready = 1'b1;
    for (int port = 0; port < 3; port++) begin
      if (ports[port].source == SOURCE_BROADCAST && broadcast_count != 6'd0) begin
        specials_ready = 1'b0;
      end
      if (ports[port].source == SOURCE_QUOTIENT && quotient_count != 6'd0) begin
        specials_ready = 1'b0;
      end
      if (ports[port].source == SOURCE_CONSTANT && ports[port].constant >= CONSTANT_ALPHA && scalar_count != 6'd0) begin
        specials_ready = 1'b0;
      end
    end
    if (is_divider_op && quotient_count != 6'd0) begin
      specials_ready = 1'b0;
    end
    if (current.d.sink != SINK_NONE && scalar_count != 6'd0) begin
      specials_ready = 1'b0;
    end
    if (current.d.broadcast && broadcast_count != 6'd0) begin
      specials_ready = 1'b0;
    end
  end

  // lanes join in order while their memory words agree with those of the lanes already joined
  logic [LANES-1:0]              joined;
  logic [MEMORIES-1:0]           read_chosen;
  logic [MEMORIES-1:0][7:0]      read_word;
  logic [MEMORIES-1:0]           write_chosen;
  logic [MEMORIES-1:0]           read_slot_free;
  logic [MEMORIES-1:0]           write_slot_free;

  always_comb begin
    for (int memory = 0; memory < MEMORIES; memory++) begin
      read_slot_free[memory] = !memory_reserved[memory][0];
      write_slot_free[memory] = !memory_reserved[memory][memory_slot[4:0]];
    end
  end

  always_comb begin
    joined = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      logic fits;
      fits = waiting && current.lanes[lane] && !issued_before[lane] && fence_clear && specials_ready;
      for (int port = 0; port < 3; port++) begin
        if (ports[port].source == SOURCE_REGISTER && register_busy[lane][ports[port].register_index]) begin
          fits = 1'b0;
        end
      end
      if (current.d.register_write && register_busy[lane][current.d.register_index]) begin
        fits = 1'b0;
      end
      if (!is_divider_op && lane_reserved[lane][lane_slot[3:0]]) begin
        fits = 1'b0;
      end
      if ((reads[lane] & ~read_slot_free) != '0 || (writes[lane] & ~write_slot_free) != '0) begin
        fits = 1'b0;
      end
      if (writes[lane] != '0 && bus_reserved[memory_slot[4:0]]) begin
        fits = 1'b0;
      end
      for (int earlier = 0; earlier < lane; earlier++) begin
        if (joined[earlier]) begin
          if ((reads[lane] & reads[earlier] & ~read_same[lane][earlier]) != '0
              || (writes[lane] & writes[earlier] & ~write_same[lane][earlier]) != '0) begin
            fits = 1'b0;
          end
        end
      end
      joined[lane] = fits;
    end
  end

  always_comb begin
    read_chosen = '0;
    write_chosen = '0;
    read_word = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      for (int memory = 0; memory < MEMORIES; memory++) begin
        if (joined[lane] && reads[lane][memory]) begin
          read_chosen[memory] = 1'b1;
          read_word[memory] = read_word_of[lane][memory];
        end
        if (joined[lane] && writes[lane][memory]) begin
          write_chosen[memory] = 1'b1;
        end
      end
    end
  end

  assign issued = joined;
  assign current_done = waiting && ((current.lanes[LANES-1:0] & ~issued_before & ~joined) == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_before <= '0;
    end else if (current_done) begin
      issued_before <= '0;
    end else begin
      issued_before <= issued_before | joined;
    end
  end

  // reservations of lane write-back and memory write slots; one bundle writes in a cycle, so the
  // memories share one write data bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_reserved <= '0;
      bus_reserved <= '0;
      lane_reserved <= '0;
    end else begin
      begin
        logic [SLOTS-1:0] next;
        next = bus_reserved >> 1;
        if (write_chosen != '0 && |joined) begin
          next[5'(memory_slot - 6'd1)] = 1'b1;
        end
        bus_reserved <= next;
      end
      for (int memory = 0; memory < MEMORIES; memory++) begin
        logic [SLOTS-1:0] next;
        next = memory_reserved[memory] >> 1;
        if (write_chosen[memory] && |joined) begin
          next[5'(memory_slot - 6'd1)] = 1'b1;
        end
        memory_reserved[memory] <= next;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        logic [LANE_SLOTS-1:0] next;
        next = lane_reserved[lane] >> 1;
        if (joined[lane] && !is_divider_op) begin
          next[4'(lane_slot - 6'd1)] = 1'b1;
        end
        lane_reserved[lane] <= next;
      end
    end
  end

  // special registers: broadcast value, scalars and the divider result
  logic broadcast_issue;

  always_comb begin
    broadcast_issue = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (joined[lane] && issue_tag[lane].broadcast) begin
        broadcast_issue = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      broadcast_count <= '0;
      scalar_count <= '0;
      quotient_count <= '0;
    end else begin
      if (broadcast_issue) begin
        broadcast_count <= latency + 6'd1;
      end else if (broadcast_count != 6'd0) begin
        broadcast_count <= broadcast_count - 6'd1;
      end
      if (|joined && current.d.sink != SINK_NONE) begin
        scalar_count <= latency + 6'd1;
      end else if (scalar_count != 6'd0) begin
        scalar_count <= scalar_count - 6'd1;
      end
      if (|joined && is_divider_op) begin
        quotient_count <= divider_latency;
      end else if (quotient_count != 6'd0) begin
        quotient_count <= quotient_count - 6'd1;
      end
    end
  end

  assign engine_idle = !waiting && memory_reserved == '0 && lane_reserved == '0 && quotient_count == 6'd0
                       && broadcast_count == 6'd0 && scalar_count == 6'd0;

  // memory ports: writes own their reserved slot, so a read never meets one
  always_comb begin
    for (int memory = 0; memory < MEMORIES; memory++) begin
      memory_request[memory] = 1'b0;
      memory_write[memory] = 1'b0;
      memory_half[memory] = 2'b11;
      memory_address[memory] = read_word[memory];
      if (write_request[memory]) begin
        memory_request[memory] = 1'b1;
        memory_write[memory] = 1'b1;
        memory_half[memory] = write_half[memory];
        memory_address[memory] = write_address[memory];
      end else if (read_chosen[memory] && |joined) begin
        memory_request[memory] = 1'b1;
      end
    end
    if (direct_read) begin
      memory_request[MEMORY_PRIMAL] = 1'b1;
      memory_address[MEMORY_PRIMAL] = direct_address;
    end
    if (load_write) begin
      memory_request[{2'b00, load_memory}] = 1'b1;
      memory_write[{2'b00, load_memory}] = 1'b1;
      memory_half[{2'b00, load_memory}] = 2'b11;
      memory_address[{2'b00, load_memory}] = load_address;
    end
  end

endmodule
