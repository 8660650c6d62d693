// Reference model of the router: SEC-DED codes, route tables and route choice

package noc_ref_pkg;

  localparam int DEPTH = 5;
  localparam int PORTS = 5;
  localparam int ROUTERS = 4;
  localparam int DESTINATIONS = 256;

  localparam int CORE0 = 0;
  localparam int CORE1 = 1;
  localparam int LINK = 2;
  localparam int MESHX = 3;
  localparam int MESHY = 4;

  typedef enum logic [1:0] {
    ECC_CLEAN,
    ECC_CHECK_BIT,
    ECC_CORRECTED,
    ECC_UNCORRECTABLE
  } ecc_status_t;

  typedef struct packed {
    logic       discard;
    logic       table_error;
    logic [2:0] port;
    logic       vc;
    logic [1:0] preference;
    logic [4:0] candidates;
  } route_t;

  typedef struct packed {
    logic       delivered;
    logic [1:0] router;
    logic [2:0] port;
    logic       vc;
    logic [2:0] hops;
  } mesh_result_t;

  // Flit code (39,32)

  function automatic logic [6:0] flit_column(int bit_index);
    /* verilator no_inline_task */
    int found;
    found = 0;
    for (int value = 0; value < 128; value++) begin
      if ($countones(value[6:0]) == 3) begin
        if (found == bit_index)
          return value[6:0];
        found++;
      end
    end
    return 7'd0;
  endfunction

  function automatic logic [6:0] flit_check(logic [31:0] data);
    /* verilator no_inline_task */
    logic [6:0] check;
    check = '0;
    for (int i = 0; i < 32; i++)
      if (data[i])
        check ^= flit_column(i);
    return check;
  endfunction

  function automatic logic [38:0] flit_encode(logic [31:0] data);
    /* verilator no_inline_task */
    return {flit_check(data), data};
  endfunction

  function automatic logic [6:0] flit_syndrome(logic [38:0] flit);
    /* verilator no_inline_task */
    return flit_check(flit[31:0]) ^ flit[38:32];
  endfunction

  function automatic int flit_error_bit(logic [38:0] flit);
    /* verilator no_inline_task */
    logic [6:0] syndrome;
    syndrome = flit_syndrome(flit);
    if (syndrome == 0)
      return -1;
    if ($countones(syndrome) == 1) begin
      for (int j = 0; j < 7; j++)
        if (syndrome[j])
          return 32 + j;
    end
    if ($countones(syndrome) == 3) begin
      for (int i = 0; i < 32; i++)
        if (flit_column(i) == syndrome)
          return i;
    end
    return -2;
  endfunction

  function automatic ecc_status_t flit_status(logic [38:0] flit);
    /* verilator no_inline_task */
    int error_bit;
    error_bit = flit_error_bit(flit);
    if (error_bit == -1)
      return ECC_CLEAN;
    if (error_bit == -2)
      return ECC_UNCORRECTABLE;
    if (error_bit >= 32)
      return ECC_CHECK_BIT;
    return ECC_CORRECTED;
  endfunction

  // Uncorrectable flits keep their data as received.
  function automatic logic [31:0] flit_correct(logic [38:0] flit);
    /* verilator no_inline_task */
    int error_bit;
    logic [31:0] data;
    error_bit = flit_error_bit(flit);
    data = flit[31:0];
    if (error_bit >= 0 && error_bit < 32)
      data[error_bit] = ~data[error_bit];
    return data;
  endfunction

  function automatic logic [38:0] flit_clean(logic [38:0] flit);
    /* verilator no_inline_task */
    return flit_encode(flit_correct(flit));
  endfunction

  // Table entry code (16,11)

  function automatic logic [4:0] entry_column(int bit_index);
    /* verilator no_inline_task */
    int found;
    if (bit_index == 10)
      return 5'd31;
    found = 0;
    for (int value = 0; value < 32; value++) begin
      if ($countones(value[4:0]) == 3) begin
        if (found == bit_index)
          return value[4:0];
        found++;
      end
    end
    return 5'd0;
  endfunction

  function automatic logic [4:0] entry_check(logic [10:0] data);
    /* verilator no_inline_task */
    logic [4:0] check;
    check = '0;
    for (int i = 0; i < 11; i++)
      if (data[i])
        check ^= entry_column(i);
    return check;
  endfunction

  function automatic logic [15:0] entry_encode(logic [10:0] data);
    /* verilator no_inline_task */
    return {entry_check(data), data};
  endfunction

  function automatic logic [4:0] entry_syndrome(logic [15:0] entry);
    /* verilator no_inline_task */
    return entry_check(entry[10:0]) ^ entry[15:11];
  endfunction

  function automatic int entry_error_bit(logic [15:0] entry);
    /* verilator no_inline_task */
    logic [4:0] syndrome;
    syndrome = entry_syndrome(entry);
    if (syndrome == 0)
      return -1;
    if ($countones(syndrome) == 1) begin
      for (int j = 0; j < 5; j++)
        if (syndrome[j])
          return 11 + j;
    end
    for (int i = 0; i < 11; i++)
      if (entry_column(i) == syndrome)
        return i;
    return -2;
  endfunction

  function automatic ecc_status_t entry_status(logic [15:0] entry);
    /* verilator no_inline_task */
    int error_bit;
    error_bit = entry_error_bit(entry);
    if (error_bit == -1)
      return ECC_CLEAN;
    if (error_bit == -2)
      return ECC_UNCORRECTABLE;
    if (error_bit >= 11)
      return ECC_CHECK_BIT;
    return ECC_CORRECTED;
  endfunction

  function automatic logic [10:0] entry_correct(logic [15:0] entry);
    /* verilator no_inline_task */
    int error_bit;
    logic [10:0] data;
    error_bit = entry_error_bit(entry);
    data = entry[10:0];
    if (error_bit >= 0 && error_bit < 11)
      data[error_bit] = ~data[error_bit];
    return data;
  endfunction

  function automatic logic [1:0] entry_preference(logic [10:0] data, int port);
    /* verilator no_inline_task */
    return data[2*port +: 2];
  endfunction

  function automatic logic entry_valid(logic [10:0] data);
    /* verilator no_inline_task */
    return data[10];
  endfunction

  // Topology

  function automatic int router_index(bit x, bit y);
    /* verilator no_inline_task */
    return int'(x) + 2 * int'(y);
  endfunction

  function automatic bit is_mesh(int port);
    /* verilator no_inline_task */
    return port == MESHX || port == MESHY;
  endfunction

  function automatic int neighbour(int router, int port);
    /* verilator no_inline_task */
    if (port == MESHX)
      return router ^ 1;
    if (port == MESHY)
      return router ^ 2;
    return -1;
  endfunction

  function automatic int other_mesh(int port);
    /* verilator no_inline_task */
    return port == MESHX ? MESHY : MESHX;
  endfunction

  // Link controller N sits at x = N / 2, y = N mod 2.
  function automatic int link_router(int link);
    /* verilator no_inline_task */
    return router_index(link[1], link[0]);
  endfunction

  function automatic int dest_router(int dest);
    /* verilator no_inline_task */
    if (dest < 8)
      return dest / 2;
    if (dest < 12)
      return link_router(dest - 8);
    return link_router(dest % 4);
  endfunction

  function automatic int dest_port(int dest);
    /* verilator no_inline_task */
    if (dest < 8)
      return dest % 2;
    return LINK;
  endfunction

  // Global port index 5r + p
  function automatic int global_port(int router, int port);
    /* verilator no_inline_task */
    return 5 * router + port;
  endfunction

  // Reference route tables

  // Without U-turns a path around the four-router ring keeps its direction,
  // so the first mesh output fixes every later hop.
  function automatic int path_hops(int router, int out_port, int target);
    /* verilator no_inline_task */
    int here;
    int port;
    here = router;
    port = out_port;
    for (int hop = 1; hop <= 3; hop++) begin
      here = neighbour(here, port);
      if (here == target)
        return hop;
      port = other_mesh(port);
    end
    return 0;
  endfunction

  function automatic bit path_passes_origin(int router, int in_port, int out_port, int target);
    /* verilator no_inline_task */
    int here;
    int port;
    if (!is_mesh(out_port))
      return 0;
    if (router == 0 && is_mesh(in_port))
      return 1;
    here = router;
    port = out_port;
    for (int hop = 1; hop <= 3; hop++) begin
      here = neighbour(here, port);
      if (here == target)
        return 0;
      if (here == 0)
        return 1;
      port = other_mesh(port);
    end
    return 0;
  endfunction

  function automatic logic [1:0] path_preference(int router, int in_port, int out_port, int dest);
    /* verilator no_inline_task */
    int target;
    int hops;
    target = dest_router(dest);
    if (out_port == in_port)
      return 2'd0;
    if (!is_mesh(out_port))
      return (target == router && dest_port(dest) == out_port) ? 2'd3 : 2'd0;
    if (target == router)
      return 2'd0;
    hops = path_hops(router, out_port, target);
    if (hops == 0)
      return 2'd0;
    if (path_passes_origin(router, in_port, out_port, target))
      return 2'd1;
    return hops == 1 ? 2'd3 : 2'd2;
  endfunction

  function automatic logic [10:0] route_prefs(int router, int in_port, int dest);
    /* verilator no_inline_task */
    logic [10:0] data;
    data = '0;
    for (int out_port = 0; out_port < PORTS; out_port++)
      data[2*out_port +: 2] = path_preference(router, in_port, out_port, dest);
    data[10] = data[9:0] != 0;
    return data;
  endfunction

  function automatic logic [15:0] route_entry(int router, int in_port, int dest);
    /* verilator no_inline_task */
    return entry_encode(route_prefs(router, in_port, dest));
  endfunction

  // Table rules: every path through (0,0) between its mesh ports must be at
  // preference 1, preference 3 only on a local output or a mesh output to the
  // destination's router, and U-turns at 0. Returns "" for a legal entry.
  function automatic string entry_rule_error(int router, int in_port, int dest, logic [10:0] data);
    /* verilator no_inline_task */
    logic [1:0] preference;
    int target;
    if (!entry_valid(data))
      return "";
    target = dest_router(dest);
    for (int out_port = 0; out_port < PORTS; out_port++) begin
      preference = entry_preference(data, out_port);
      if (preference == 0)
        continue;
      if (out_port == in_port)
        return $sformatf("U-turn to port %0d at preference %0d", out_port, preference);
      if (path_passes_origin(router, in_port, out_port, target) && preference != 1)
        return $sformatf("port %0d passes (0,0) at preference %0d", out_port, preference);
      if (preference == 3 && is_mesh(out_port) && neighbour(router, out_port) != target)
        return $sformatf("port %0d at preference 3 does not reach the destination router", out_port);
    end
    return "";
  endfunction

  function automatic bit entry_rule_ok(int router, int in_port, int dest, logic [10:0] data);
    /* verilator no_inline_task */
    return entry_rule_error(router, in_port, dest, data) == "";
  endfunction

  // Route choice

  function automatic bit turn_legal(int router, int in_port, bit in_vc, int out_port);
    /* verilator no_inline_task */
    if (out_port == in_port)
      return 0;
    if (router == 0 && is_mesh(in_port) && is_mesh(out_port) && in_vc)
      return 0;
    return 1;
  endfunction

  function automatic bit output_vc(int router, int in_port, bit in_vc, int out_port);
    /* verilator no_inline_task */
    if (router == 0 && is_mesh(in_port) && is_mesh(out_port))
      return 1;
    return in_vc;
  endfunction

  // fault_far bit 0 covers the x neighbour's onward link, bit 1 the y neighbour's.
  // The mask is skipped on the mesh-to-mesh turn at (0,0), where preference 1
  // does not tell whether the neighbour is the destination's router.
  function automatic logic [4:0] usable_outputs(int router, int in_port, bit in_vc, logic [10:0] data,
                                                logic [4:0] dead, logic [1:0] far, int preference);
    /* verilator no_inline_task */
    logic [4:0] usable;
    usable = '0;
    for (int out_port = 0; out_port < PORTS; out_port++) begin
      if (entry_preference(data, out_port) != preference[1:0])
        continue;
      if (dead[out_port])
        continue;
      if (!turn_legal(router, in_port, in_vc, out_port))
        continue;
      if (is_mesh(out_port) && preference != 3 && far[out_port - MESHX]
          && !(router == 0 && is_mesh(in_port)))
        continue;
      usable[out_port] = 1'b1;
    end
    return usable;
  endfunction

  function automatic route_t choose_for_vc(int router, int in_port, bit in_vc, logic [10:0] data,
                                           logic [4:0] dead, logic [1:0] far);
    /* verilator no_inline_task */
    route_t route;
    int lowest;
    route = '0;
    route.discard = 1'b1;
    lowest = in_vc ? 2 : 1;
    for (int preference = 3; preference >= lowest; preference--) begin
      route.candidates = usable_outputs(router, in_port, in_vc, data, dead, far, preference);
      if (route.candidates != 0) begin
        route.preference = preference[1:0];
        break;
      end
    end
    if (route.candidates == 0)
      return route;
    route.discard = 1'b0;
    for (int out_port = PORTS - 1; out_port >= 0; out_port--)
      if (route.candidates[out_port])
        route.port = out_port[2:0];
    route.vc = output_vc(router, in_port, in_vc, int'(route.port));
    return route;
  endfunction

  // A VC1 packet from a core or link port without a VC1 candidate moves to
  // VC0. Route.port is the first candidate in port order, which is the
  // output taken when every candidate is free.
  function automatic route_t route_choice(int router, int in_port, bit in_vc, logic [10:0] data,
                                          logic [4:0] dead, logic [1:0] far);
    /* verilator no_inline_task */
    route_t route;
    if (!entry_valid(data)) begin
      route = '0;
      route.discard = 1'b1;
      return route;
    end
    route = choose_for_vc(router, in_port, in_vc, data, dead, far);
    if (route.discard && in_vc && !is_mesh(in_port))
      route = choose_for_vc(router, in_port, 1'b0, data, dead, far);
    return route;
  endfunction

  function automatic bit candidate_vc(route_t route, int router, int in_port, bit in_vc, int out_port);
    /* verilator no_inline_task */
    if (in_vc && !is_mesh(in_port) && route.vc == 0)
      return output_vc(router, in_port, 1'b0, out_port);
    return output_vc(router, in_port, in_vc, out_port);
  endfunction

  // Outcome of one packet at one router, from its head flit as it arrives
  // and the table entry that its lookup reads.
  function automatic route_t packet_outcome(int router, int in_port, bit in_vc, logic [38:0] head_flit,
                                            bit head_poison, logic [15:0] entry,
                                            logic [4:0] dead, logic [1:0] far);
    /* verilator no_inline_task */
    route_t route;
    route = '0;
    route.discard = 1'b1;
    if (!head_poison && flit_status(head_flit) == ECC_UNCORRECTABLE)
      return route;
    if (entry_status(entry) == ECC_UNCORRECTABLE) begin
      route.table_error = 1'b1;
      return route;
    end
    return route_choice(router, in_port, in_vc, entry_correct(entry), dead, far);
  endfunction

  // Mesh view

  // Both ends of a dead mesh link are marked, so either end stands for it.
  function automatic bit link_dead(int router, int port, logic [19:0] dead_ports);
    /* verilator no_inline_task */
    return dead_ports[global_port(router, port)] || dead_ports[global_port(neighbour(router, port), port)];
  endfunction

  function automatic logic [4:0] router_dead(int router, logic [19:0] dead_ports);
    /* verilator no_inline_task */
    logic [4:0] dead;
    dead = dead_ports[global_port(router, 0) +: 5];
    dead[MESHX] = link_dead(router, MESHX, dead_ports);
    dead[MESHY] = link_dead(router, MESHY, dead_ports);
    return dead;
  endfunction

  function automatic logic [1:0] router_far(int router, logic [19:0] dead_ports);
    /* verilator no_inline_task */
    logic [1:0] far;
    far[0] = link_dead(neighbour(router, MESHX), MESHY, dead_ports);
    far[1] = link_dead(neighbour(router, MESHY), MESHX, dead_ports);
    return far;
  endfunction

  // Dead-port masks of the mesh links H0, H1, V0 and V1 (0 to 3). Constants
  // because Verilator 5.046 drops bit writes at a computed index here.
  function automatic logic [19:0] link_dead_ports(int link);
    /* verilator no_inline_task */
    case (link)
      0: return 20'h00108;
      1: return 20'h42000;
      2: return 20'h04010;
      3: return 20'h80200;
      default: return 20'h00000;
    endcase
  endfunction

  // Follows a packet from an input port through the reference tables, taking
  // the first candidate at every router.
  function automatic mesh_result_t mesh_route(int router, int in_port, bit vc, int dest, logic [19:0] dead_ports);
    /* verilator no_inline_task */
    mesh_result_t result;
    route_t route;
    int here;
    int port;
    bit here_vc;
    result = '0;
    here = router;
    port = in_port;
    here_vc = vc;
    for (int hop = 0; hop < 6; hop++) begin
      route = route_choice(here, port, here_vc, route_prefs(here, port, dest),
                           router_dead(here, dead_ports), router_far(here, dead_ports));
      if (route.discard)
        return result;
      result.vc = route.vc;
      if (!is_mesh(int'(route.port))) begin
        result.delivered = 1'b1;
        result.router = here[1:0];
        result.port = route.port;
        result.hops = hop[2:0];
        return result;
      end
      here = neighbour(here, int'(route.port));
      port = int'(route.port);
      here_vc = route.vc;
    end
    return result;
  endfunction

  // True when some packet entering the mesh at a core or link port reaches
  // this router input on this VC.
  function automatic bit case_reachable(int router, int in_port, bit vc, int dest, logic [19:0] dead_ports);
    /* verilator no_inline_task */
    route_t route;
    int here;
    int port;
    bit here_vc;
    for (int source = 0; source < ROUTERS; source++) begin
      for (int source_port = CORE0; source_port <= LINK; source_port++) begin
        for (int source_vc = 0; source_vc < 2; source_vc++) begin
          if (dead_ports[global_port(source, source_port)])
            continue;
          if (dest_router(dest) == source && dest_port(dest) == source_port)
            continue;
          here = source;
          port = source_port;
          here_vc = source_vc[0];
          for (int hop = 0; hop < 6; hop++) begin
            if (here == router && port == in_port && here_vc == vc)
              return 1;
            route = route_choice(here, port, here_vc, route_prefs(here, port, dest),
                                 router_dead(here, dead_ports), router_far(here, dead_ports));
            if (route.discard || !is_mesh(int'(route.port)))
              break;
            here = neighbour(here, int'(route.port));
            port = int'(route.port);
            here_vc = route.vc;
          end
        end
      end
    end
    return 0;
  endfunction

  // Counts mesh entries that are not delivered where the destination ID says,
  // leaving out U-turns and dead end ports.
  function automatic int mesh_unreachable_count(logic [19:0] dead_ports);
    /* verilator no_inline_task */
    mesh_result_t result;
    int failures;
    failures = 0;
    for (int source = 0; source < ROUTERS; source++) begin
      for (int source_port = CORE0; source_port <= LINK; source_port++) begin
        if (dead_ports[global_port(source, source_port)])
          continue;
        for (int vc = 0; vc < 2; vc++) begin
          for (int dest = 0; dest < DESTINATIONS; dest++) begin
            if (dest_router(dest) == source && dest_port(dest) == source_port)
              continue;
            if (dead_ports[global_port(dest_router(dest), dest_port(dest))])
              continue;
            result = mesh_route(source, source_port, vc[0], dest, dead_ports);
            if (!result.delivered || int'(result.router) != dest_router(dest) || int'(result.port) != dest_port(dest))
              failures++;
          end
        end
      end
    end
    return failures;
  endfunction

endpackage
