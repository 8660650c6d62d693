// Port map, packet records and path prediction for the noc_top testbench

package noc_top_bench_pkg;

  import noc_ref_pkg::*;

  localparam int BENCH_PORTS = 12;
  localparam int GLOBAL_PORTS = 20;

  // Bench ports 0 to 7 are core0 to core7, 8 to 11 are link0 to link3

  function automatic int port_router(int bench);
    if (bench < 8)
      return bench / 2;
    return link_router(bench - 8);
  endfunction

  function automatic int port_local(int bench);
    if (bench < 8)
      return bench % 2;
    return LINK;
  endfunction

  function automatic int port_global(int bench);
    return global_port(port_router(bench), port_local(bench));
  endfunction

  function automatic int router_link(int router);
    return 2 * (router % 2) + router / 2;
  endfunction

  function automatic int bench_port(int router, int port);
    if (port == CORE0 || port == CORE1)
      return 2 * router + port;
    return 8 + router_link(router);
  endfunction

  function automatic int dest_bench_port(int dest);
    return bench_port(dest_router(dest), dest_port(dest));
  endfunction

  function automatic string port_name(int bench);
    if (bench < 8)
      return $sformatf("core%0d", bench);
    return $sformatf("link%0d", bench - 8);
  endfunction

  function automatic string router_port_name(int router, int port);
    string names [5] = '{"core0", "core1", "link", "meshx", "meshy"};
    return $sformatf("r%0d.%s", router, names[port]);
  endfunction

  // Path of one head through the reference tables

  typedef struct {
    bit          delivered;
    int          exit_router;
    int          exit_port;
    bit          vc;
    int          discard_global;
    bit          choice;
    logic [19:0] tables;
  } path_t;

  // A router offering two candidates may send later packets of one flow
  // another way, so such flows are not held to arrival order.
  function automatic path_t follow_path(int router, int in_port, bit vc, int dest, logic [19:0] dead_ports);
    path_t  path;
    route_t route;
    int     here;
    int     port;
    bit     here_vc;
    path = '{delivered: 0, exit_router: -1, exit_port: -1, vc: 0, discard_global: -1, choice: 0, tables: '0};
    here = router;
    port = in_port;
    here_vc = vc;
    for (int hop = 0; hop < 6; hop++) begin
      path.tables[global_port(here, port)] = 1'b1;
      route = route_choice(here, port, here_vc, route_prefs(here, port, dest),
                           router_dead(here, dead_ports), router_far(here, dead_ports));
      if (route.discard) begin
        path.discard_global = global_port(here, port);
        return path;
      end
      if ($countones(route.candidates) > 1)
        path.choice = 1'b1;
      path.vc = route.vc;
      if (!is_mesh(int'(route.port))) begin
        path.delivered = 1'b1;
        path.exit_router = here;
        path.exit_port = int'(route.port);
        return path;
      end
      here = neighbour(here, int'(route.port));
      port = int'(route.port);
      here_vc = route.vc;
    end
    path.discard_global = global_port(here, port);
    return path;
  endfunction

  // One packet, from generation to delivery

  class Packet;
    int          id;
    int          source;
    int          vc;
    int          dest;
    int          dest_port;
    int          length;
    logic [31:0] data [];
    logic [38:0] error_mask [];

    bit          expect_discard;
    int          discard_global;
    bit          ordered;
    bit          expected_vc;
    int          order_key;
    bit          at_risk;
    bit          rerouted;
    bit          whole_close;

    int          sent_flits;
    int          head_cycle;
    bit          arrived;
    int          received;
    bit          done;
    bit          cut;
    bit          truncated;
    int          arrival_vc;
    int          arrival_cycle;

    function new(int id, int source, int vc, int dest, int length);
      this.id = id;
      this.source = source;
      this.vc = vc;
      this.dest = dest;
      this.dest_port = dest_bench_port(dest);
      this.length = length;
      data = new[length];
      error_mask = new[length];
      foreach (error_mask[i])
        error_mask[i] = '0;
      discard_global = -1;
    endfunction

    function logic [38:0] wire_flit(int index);
      return flit_encode(data[index]) ^ error_mask[index];
    endfunction

    function logic [31:0] expected_data(int index);
      return flit_correct(wire_flit(index));
    endfunction

    function bit expected_poison(int index);
      return flit_status(wire_flit(index)) == ECC_UNCORRECTABLE;
    endfunction

    function string name();
      return $sformatf("packet %0d (%s to %0d, VC%0d, %0d flits)", id, port_name(source), dest, vc, length);
    endfunction
  endclass

  // Queue methods applied to elements of a module's array of queues are lost
  // inside functions under Verilator, so the bench keeps its queues in objects.
  class PacketFifo;
    Packet items [$];

    function void push(Packet packet);
      items.push_back(packet);
    endfunction

    function Packet pop();
      return items.pop_front();
    endfunction

    function int size();
      return items.size();
    endfunction

    function void clear();
      items.delete();
    endfunction
  endclass

  class IdFifo;
    int items [$];

    function void push(int item);
      items.push_back(item);
    endfunction
  endclass

endpackage
