import random

import pytest

from model.flit import PHASE_MIN, PHASE_MIN_SOURCE, PHASE_NEW, PHASE_VALIANT, Head
from model.route import GLOBAL, LOCAL, TERMINAL, PortConfig, route_head
from model.system import System, column_layout


class Untouchable:
    def __getitem__(self, link):
        raise AssertionError(f"table read at link {link}")


def no_draw(k_min):
    raise AssertionError("LFSR drawn")


def config_of(sizes, group, router, bias=0):
    local_port, global_port, _ = column_layout(sizes, router)
    return PortConfig(sizes, group, router, local_port, global_port, bias)


def test_every_other_group_has_exactly_one_link(sizes):
    for group in range(sizes.groups):
        config = config_of(sizes, group, 0)
        reached = [config.group_of_link(link) for link in range(sizes.table_entries)]
        assert sorted(reached) == [other for other in range(sizes.groups) if other != group]
        for link, target in enumerate(reached):
            assert config.link_to(target) == link


def test_own_group_lies_outside_the_table(sizes):
    config = config_of(sizes, 5, 0)
    assert config.link_to(5) == sizes.table_entries


def test_link_ports(sizes):
    for router in range(sizes.routers):
        config = config_of(sizes, 0, router)
        for link in range(sizes.table_entries):
            if link // 16 == router:
                assert config.kind_of_link(link) == GLOBAL
                assert config.port_of_link(link) == config.global_port[link % 16]
            else:
                assert config.kind_of_link(link) == LOCAL
                assert config.port_of_link(link) == config.local_port[link // 16]


def test_own_group_destination_never_reads_the_table(sizes):
    group = 17
    for router in range(sizes.routers):
        config = config_of(sizes, group, router)
        for dst_router in range(sizes.routers):
            for phase in (PHASE_NEW, PHASE_MIN, PHASE_VALIANT):
                head = Head(group, dst_router, 44, phase=phase, int_group=3)
                decision = route_head(head, config, Untouchable(), no_draw)
                assert decision.rule == 1
                assert decision.phase == (PHASE_MIN if phase == PHASE_NEW else phase)
                assert decision.int_group == 3
                if dst_router == router:
                    assert (decision.port, decision.kind, decision.vc) == (44, TERMINAL, 0)
                else:
                    assert decision.port == config.local_port[dst_router]
                    assert (decision.kind, decision.vc) == (LOCAL, 3)


def test_links_pair_up(sizes):
    system = System(sizes)
    for router in range(sizes.routers):
        for port, kind in system.ports(router).items():
            if kind == TERMINAL:
                assert system.far_end(0, router, port) is None
                continue
            far_group, far_router, far_port = system.far_end(0, router, port)
            assert system.kind(far_router, far_port) == kind
            assert system.far_end(far_group, far_router, far_port) == (0, router, port)
            if kind == LOCAL:
                assert far_group == 0 and far_router != router


def test_route_ignores_destination_router_outside_its_group(sizes):
    generator = random.Random(3)
    for _ in range(2000):
        group = generator.randrange(sizes.groups)
        router = generator.randrange(sizes.routers)
        config = config_of(sizes, group, router, bias=generator.randrange(64))
        dst_group = generator.choice([other for other in range(sizes.groups) if other != group])
        phase = generator.choice((PHASE_NEW, PHASE_MIN_SOURCE, PHASE_MIN, PHASE_VALIANT))
        int_group = generator.randrange(sizes.groups)
        levels = [generator.randrange(8) for _ in range(sizes.table_entries)]
        k_val = generator.randrange(sizes.table_entries)
        draw = lambda k_min: (k_val if k_val != k_min else (k_min + 1) % sizes.table_entries, 0x1234)
        head = Head(dst_group, 0, 40, phase=phase, int_group=int_group)
        reference = route_head(head, config, levels, draw)
        for dst_router in range(1, sizes.routers):
            other = head._replace(dst_router=dst_router, dst_port=generator.randrange(64))
            assert route_head(other, config, levels, draw) == reference


@pytest.mark.parametrize("shift", [1, 40, 95])
def test_routes_are_symmetric_under_group_rotation(sizes, shift):
    generator = random.Random(shift)
    levels = [[tuple(generator.randrange(8) for _ in range(16)) for _ in range(sizes.routers)]
              for _ in range(sizes.groups)]
    base = System(sizes, glv=lambda group, router: levels[group][router])
    moved = System(sizes, glv=lambda group, router: levels[(group - shift) % sizes.groups][router])
    valiant = 0
    for _ in range(400):
        router = generator.randrange(sizes.routers)
        in_port = generator.choice(base.terminal_ports(router))
        dst_group = generator.randrange(sizes.groups)
        dst_router = generator.randrange(sizes.routers)
        dst_port = generator.choice(base.terminal_ports(dst_router))
        head = base.inject(0, router, dst_group, dst_router, dst_port)
        rotated = moved.inject(shift, router, (dst_group + shift) % sizes.groups, dst_router, dst_port)
        hops = base.walk(0, router, in_port, head)
        rotated_hops = moved.walk(shift, router, in_port, rotated)
        assert len(hops) == len(rotated_hops)
        for hop, rotated_hop in zip(hops, rotated_hops):
            assert (hop.group + shift) % sizes.groups == rotated_hop.group
            assert (hop.router, hop.in_port) == (rotated_hop.router, rotated_hop.in_port)
            assert (hop.decision.port, hop.decision.vc, hop.decision.phase) == (
                rotated_hop.decision.port, rotated_hop.decision.vc, rotated_hop.decision.phase)
        if hops[-1].head.phase == PHASE_VALIANT:
            valiant += 1
            assert (hops[-1].head.int_group + shift) % sizes.groups == rotated_hops[-1].head.int_group
    assert valiant > 20
