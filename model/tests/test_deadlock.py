from model.flit import Sizes
from model.route import GLOBAL, TERMINAL
from model.system import System, column_layout, mixed_columns, packed_layout

from .conftest import exploration
from .routes import CLASS_ORDER, find_cycle


def test_channel_order_never_decreases(explored):
    classes = set()
    for fact in explored.facts:
        assert fact.out_class in CLASS_ORDER or fact.out_class == "T"
        if fact.in_class in CLASS_ORDER and fact.out_class in CLASS_ORDER:
            assert CLASS_ORDER[fact.out_class] > CLASS_ORDER[fact.in_class], fact
        classes.add(fact.out_class)
    assert classes == set(CLASS_ORDER) | {"T"}


def test_output_vc_table(explored):
    by_rule = {}
    for fact in explored.facts:
        by_rule.setdefault(fact.rule, set()).add(fact.out_class)
    assert by_rule[1] == {"L3", "T"}
    assert by_rule[2] == {"L2", "G1"}
    assert by_rule[3] == {"G0"}
    # a minimal head always leaves on a link of the router that chose it
    assert 4 not in by_rule
    assert by_rule[5] == {"L0", "G0"}
    assert by_rule[6] == {"L1", "G0"}
    for fact in explored.facts:
        if fact.rule == 6 and fact.out_class == "L1":
            assert fact.phase_out != fact.phase_in


def test_channel_dependency_graph_is_acyclic(explored):
    assert len(explored.edges) > 1000
    assert find_cycle(explored.edges) is None


def test_column_layout_keeps_port_kinds_apart(sizes):
    system = System(sizes, layout=column_layout)
    for router in range(sizes.routers):
        assert mixed_columns(system.ports(router)) == []


def test_mixed_columns_close_a_cycle():
    # Output VCs and spine credits are held per column and VC, so a column
    # with ports of two kinds couples channel classes of the same VC number.
    system = System(Sizes(96), layout=packed_layout)
    assert mixed_columns(system.ports(0))
    cycle = find_cycle(exploration(96, packed_layout).edges)
    assert cycle is not None


def test_spine_buffer_is_a_channel(explored):
    # every hop waits on the spine buffer of its entry row, column and output VC,
    # which is shared by the links of that column in all rows
    spine_nodes = {node for edge in explored.edges for node in edge if node[0] == "row"}
    assert spine_nodes
    reached_rows = {}
    for source, target in explored.edges:
        assert (source[0] == "row") != (target[0] == "row"), (source, target)
        if source[0] == "row":
            _, router, row, column, vc = source
            assert target[0] == "link" and target[2] % 8 == column and target[3] == vc
            reached_rows.setdefault(source, set()).add(target[2] // 8)
    assert max(len(rows) for rows in reached_rows.values()) > 1


def spine_kinds(system, edges):
    kinds = {}
    for source, target in edges:
        if source[0] == "row":
            kinds.setdefault(source, set()).add(system.kind(target[1], target[2]))
    return kinds


def test_mixed_column_cycle_runs_through_a_shared_spine_buffer():
    # which cycle is found depends on the order of a set, but every one needs a
    # spine buffer that feeds ports of two kinds
    system = System(Sizes(96), layout=packed_layout)
    edges = exploration(96, packed_layout).edges
    cycle = find_cycle(edges)
    kinds = spine_kinds(system, edges)
    shared = [node for node in cycle if node[0] == "row" and len(kinds[node]) > 1]
    assert shared


def global_beside_terminals(sizes, router):
    # global link 0 in a terminal column, and a terminal port in its place
    local_port, global_port, terminals = column_layout(sizes, router)
    moved = next(port for port in terminals if port % 8 == 4)
    terminals = tuple(global_port[0] if port == moved else port for port in terminals)
    return local_port, (moved,) + global_port[1:], terminals


def test_terminal_beside_a_global_port_closes_a_cycle():
    # a head ejected on output VC 0 shares the spine buffer with first global hops
    system = System(Sizes(96), layout=global_beside_terminals)
    assert mixed_columns(system.ports(0)) == [0, 4]
    edges = exploration(96, global_beside_terminals).edges
    cycle = find_cycle(edges)
    assert cycle is not None
    kinds = spine_kinds(system, edges)
    assert any(kinds[node] == {GLOBAL, TERMINAL} for node in cycle if node[0] == "row")
