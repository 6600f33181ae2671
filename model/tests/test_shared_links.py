from model.flit import LINKS_PER_ROUTER, NUM_COLUMNS
from model.route import LOCAL, TERMINAL
from model.system import System


def distinct_levels(group, router):
    return tuple((router + link) % 8 for link in range(LINKS_PER_ROUTER))


def local_ports(system, router):
    return sorted(port for port, kind in system.ports(router).items() if kind == LOCAL)


def test_one_local_link_per_router_for_all_rows(sizes):
    system = System(sizes)
    for router in range(sizes.routers):
        ports = local_ports(system, router)
        assert len(ports) == sizes.routers - 1
        assert len({port % NUM_COLUMNS for port in ports}) <= 2
        peers = [system.far_end(0, router, port)[1] for port in ports]
        assert sorted(peers) == [peer for peer in range(sizes.routers) if peer != router]


def test_route_to_a_router_leaves_on_one_port_from_every_row(sizes):
    system = System(sizes)
    for router in range(sizes.routers):
        config = system.config(0, router)
        rows = {}
        for in_port in system.terminal_ports(router):
            rows.setdefault(in_port // NUM_COLUMNS, in_port)
        assert len(rows) == 8
        for peer in range(sizes.routers):
            if peer == router:
                continue
            for in_port in rows.values():
                head = system.inject(0, router, 0, peer, system.terminal_ports(peer)[0])
                hop = system.walk(0, router, in_port, head)[0]
                assert hop.decision.port == config.local_port[peer]
                assert system.far_end(0, router, hop.decision.port)[1] == peer


def test_row_hears_a_router_through_spine_records_only(sizes):
    # Router 1's link ends in one row of router 0. A head from router 1 that
    # leaves router 0 through another row writes router 1's levels there, and
    # only there and in the row of the link.
    system = System(sizes, glv=distinct_levels)
    link_port = system.config(0, 0).local_port[1]
    link_row = link_port // NUM_COLUMNS
    exit_row = (link_row + 3) % 8
    quiet_row = (link_row + 5) % 8
    for port in local_ports(system, 0):
        if port // NUM_COLUMNS == exit_row:
            assert system.far_end(0, 0, port)[1] != 1

    dst_port = next(port for port in system.terminal_ports(0) if port // NUM_COLUMNS == exit_row)
    in_port = system.terminal_ports(1)[0]
    hops = system.walk(0, 1, in_port, system.inject(0, 1, 0, 0, dst_port))
    assert [(hop.router, hop.in_port, hop.decision.kind) for hop in hops] == [
        (1, in_port, LOCAL), (0, link_port, TERMINAL)]
    assert hops[1].decision.row == exit_row

    levels = distinct_levels(0, 1)
    assert levels != (3,) * LINKS_PER_ROUTER
    assert system.table(0, 0, link_row).row(1) == levels
    assert system.table(0, 0, exit_row).row(1) == levels
    assert system.table(0, 0, quiet_row).row(1) == (3,) * LINKS_PER_ROUTER


def test_head_for_the_link_row_leaves_the_other_rows_unheard(sizes):
    system = System(sizes, glv=distinct_levels)
    link_row = system.config(0, 0).local_port[1] // NUM_COLUMNS
    dst_port = next(port for port in system.terminal_ports(0) if port // NUM_COLUMNS == link_row)
    system.walk(0, 1, system.terminal_ports(1)[0], system.inject(0, 1, 0, 0, dst_port))
    for row in range(8):
        expected = distinct_levels(0, 1) if row == link_row else (3,) * LINKS_PER_ROUTER
        assert system.table(0, 0, row).row(1) == expected


def test_decision_at_another_row_uses_the_spine_record(sizes):
    # Router 1 reports level 7 on its first link and 0 on the others, every other
    # router level 3. A head that enters router 0 in another row than the link
    # from router 1, and whose minimal link is router 1's first, scores 9
    # against at least 12 for Valiant until a spine record brings the 7, and 21
    # against at most 15 afterwards.
    levels = lambda group, router: (7,) + (0,) * 15 if router == 1 else (3,) * LINKS_PER_ROUTER
    decisions = []
    for heard in (False, True):
        system = System(sizes, glv=levels)
        config = system.config(0, 0)
        exit_row = (config.local_port[1] // NUM_COLUMNS + 3) % 8
        in_port = next(port for port in system.terminal_ports(0) if port // NUM_COLUMNS == exit_row)
        if heard:
            system.walk(0, 1, system.terminal_ports(1)[0], system.inject(0, 1, 0, 0, in_port))
        dst_group = config.group_of_link(LINKS_PER_ROUTER)
        head = system.inject(0, 0, dst_group, 0, system.terminal_ports(0)[0])
        decisions.append(system.walk(0, 0, in_port, head)[0].decision)
    unheard, heard = decisions
    assert unheard.k_min == heard.k_min == LINKS_PER_ROUTER
    assert (unheard.valiant, heard.valiant) == (False, True)
