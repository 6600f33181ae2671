import pytest

import random

from model.flit import Head
from model.route import PortConfig, Tile
from model.system import column_layout
from model.table import CongestionTable, MergeRecord, RowMerge, RowTables, fade_step, merge_record


def row_of(level):
    return (level,) * 16


def test_reset_state(sizes):
    table = CongestionTable(sizes, own_router=2)
    assert table.levels == [3] * sizes.table_entries
    assert table.fresh == [False] * sizes.table_entries


def test_two_records_in_one_cycle(sizes):
    table = CongestionTable(sizes, own_router=0, fade_interval=0)
    table.cycle(ingress=MergeRecord(1, row_of(7)), shared=MergeRecord(sizes.routers - 1, row_of(0)))
    assert table.row(1) == row_of(7)
    assert table.row(sizes.routers - 1) == row_of(0)
    assert all(table.fresh[16:32])


def test_ingress_record_wins_for_the_same_router(sizes):
    table = CongestionTable(sizes, own_router=0, fade_interval=0)
    table.cycle(ingress=MergeRecord(3, row_of(6)), shared=MergeRecord(3, row_of(1)))
    assert table.row(3) == row_of(6)


def test_own_router_record_is_ignored(sizes):
    glv = tuple(range(8)) * 2
    table = CongestionTable(sizes, own_router=4, fade_interval=0, glv=glv)
    table.cycle(ingress=MergeRecord(4, row_of(7)), shared=MergeRecord(4, row_of(0)))
    assert table.row(4) == glv
    table.cycle(glv=row_of(5))
    assert table.row(4) == row_of(5)


def test_record_beyond_the_group_is_ignored(sizes):
    table = CongestionTable(sizes, own_router=0, fade_interval=0)
    before = list(table.levels)
    table.cycle(ingress=MergeRecord(sizes.routers, row_of(7)))
    assert table.levels == before


def test_fade_steps_and_rest_levels():
    assert [fade_step(level) for level in range(8)] == [1, 2, 3, 3, 4, 4, 5, 6]


@pytest.mark.parametrize("start,path", [
    (0, [0, 1, 2, 3, 3]),
    (2, [2, 3, 3, 3, 3]),
    (4, [4, 4, 4, 4, 4]),
    (7, [7, 6, 5, 4, 4]),
])
def test_fading_towards_mid_scale(sizes, start, path):
    # the first tick after a write only clears the fresh bit
    table = CongestionTable(sizes, own_router=0, fade_interval=4)
    table.cycle(ingress=MergeRecord(1, row_of(start)))
    seen = []
    cycles = 0
    while len(seen) < len(path):
        cycles += 1
        if table.cycle():
            seen.append(table.levels[16])
    assert seen == path
    assert cycles == 4 * len(path) - 1
    assert table.row(2) == row_of(3)


def test_tick_spacing_and_stop(sizes):
    table = CongestionTable(sizes, own_router=0, fade_interval=5)
    ticks = [cycle for cycle in range(20) if table.cycle()]
    assert ticks == [4, 9, 14, 19]
    table.set_fade_interval(0)
    assert not any(table.cycle() for _ in range(20))


def test_new_interval_below_timer_restarts(sizes):
    table = CongestionTable(sizes, own_router=0, fade_interval=10)
    for _ in range(7):
        table.cycle()
    table.set_fade_interval(3)
    ticks = [cycle for cycle in range(7) if table.cycle()]
    assert ticks == [2, 5]


def test_write_against_tick(sizes):
    table = CongestionTable(sizes, own_router=0, fade_interval=2)
    table.cycle(ingress=MergeRecord(1, row_of(7)))
    table.cycle()
    table.cycle()
    assert table.cycle(ingress=MergeRecord(1, row_of(7)), shared=MergeRecord(2, row_of(0)))
    assert table.row(1) == row_of(7) and table.row(2) == row_of(0)
    assert all(table.fresh[16:48])
    assert table.levels[48] == 3

    # not written since the last tick, so the next tick steps
    table.cycle()
    assert table.cycle()
    assert table.row(1) == row_of(7) and table.row(2) == row_of(0)
    table.cycle()
    assert table.cycle()
    assert table.row(1) == row_of(6) and table.row(2) == row_of(1)


def test_own_row_never_fades(sizes):
    glv = row_of(7)
    table = CongestionTable(sizes, own_router=1, fade_interval=1, glv=glv)
    for _ in range(10):
        table.cycle()
    assert table.row(1) == glv
    assert all(table.fresh[16:32])


def test_head_routes_on_its_own_record(sizes):
    local_port, global_port, _ = column_layout(sizes, 0)
    config = PortConfig(sizes, 0, 0, local_port, global_port)
    tile = Tile(config, 0)
    dst_group = 20
    k_min = config.link_to(dst_group)
    owner = k_min // 16
    assert owner != 0
    levels = [0] * 16
    levels[k_min % 16] = 7
    head = Head(dst_group, 0, 40, src_router=owner, src_group=0, levels=tuple(levels))
    decision = tile.accept_head(head)
    assert tile.table.levels[k_min] == 7
    assert decision.valiant


def test_row_merge_round_robin_and_replacement():
    merge = RowMerge()
    first, second, newer = MergeRecord(1, row_of(1)), MergeRecord(2, row_of(2)), MergeRecord(3, row_of(3))
    assert merge.cycle({0: first, 5: second}) == (None, None)
    # both offers are seen, tile 0 is chosen for the next cycle
    assert merge.cycle({5: newer}) == (None, None)
    shared, taken = merge.cycle({})
    assert (shared, taken) == (None, 0)
    shared, taken = merge.cycle({})
    assert (shared, taken) == (first, 5)
    shared, taken = merge.cycle({})
    assert (shared, taken) == (newer, None)
    assert merge.cycle({}) == (None, None)


def test_row_merge_passes_over_the_tile_just_acknowledged():
    merge = RowMerge()
    records = [MergeRecord(1, row_of(level)) for level in range(4)]
    merge.cycle({2: records[0]})
    merge.cycle({})
    assert merge.cycle({2: records[1]}) == (None, 2)
    # tile 2 offers again at once, but is taken only two cycles after its last take
    assert merge.cycle({}) == (records[0], None)
    assert merge.cycle({}) == (None, None)
    assert merge.cycle({}) == (None, 2)
    assert merge.cycle({}) == (records[1], None)


def head_from(router, level, group=0):
    return Head(5, 0, 40, src_router=router, src_group=group, levels=row_of(level))


def cycles_until_heard(row, router, level, ingress=None, spine=None, limit=20):
    # the last cycle at whose end some table of the row still lacks the record
    heard = [None] * len(row.tables)
    for cycle in range(limit):
        row.cycle(ingress=ingress if cycle == 0 else None, spine=spine if cycle == 0 else None)
        for tile, table in enumerate(row.tables):
            if heard[tile] is None and table.row(router) == row_of(level):
                heard[tile] = cycle
    return heard


def test_merge_record_only_for_other_routers_of_the_group(sizes):
    assert merge_record(head_from(2, 7), 0, 1, sizes.routers) == MergeRecord(2, row_of(7))
    assert merge_record(head_from(1, 7), 0, 1, sizes.routers) is None
    assert merge_record(head_from(2, 7, group=9), 0, 1, sizes.routers) is None
    assert merge_record(head_from(sizes.routers, 7), 0, 1, sizes.routers) is None


def test_ingress_record_timing(sizes):
    row = RowTables(sizes, 0, 0)
    heard = cycles_until_heard(row, 1, 7, ingress={3: head_from(1, 7)})
    assert heard == [6, 6, 6, 2, 6, 6, 6, 6]


def test_spine_record_timing(sizes):
    # offered in cycle 2, chosen then, taken in cycle 3, on merge_in in cycle 4,
    # written at the end of cycle 5
    row = RowTables(sizes, 0, 0)
    heard = cycles_until_heard(row, 2, 6, spine={6: head_from(2, 6)})
    assert heard == [5] * 8


def test_spine_record_needs_a_router_of_the_group(sizes):
    row = RowTables(sizes, 0, 0)
    for spine in ({0: head_from(0, 6)}, {1: head_from(2, 6, group=9)}):
        assert cycles_until_heard(row, 2, 6, spine=spine) == [None] * 8
        assert cycles_until_heard(row, 0, 6, spine=spine) == [None] * 8


def test_ingress_record_wins_the_tiles_offer(sizes):
    # both offered by tile 2 in cycle 3, so the spine record is dropped
    row = RowTables(sizes, 0, 0)
    row.cycle(ingress={2: head_from(1, 7)})
    row.cycle(spine={2: head_from(4, 0)})
    for _ in range(20):
        row.cycle()
    assert all(table.row(1) == row_of(7) for table in row.tables)
    assert all(table.row(4) == row_of(3) for table in row.tables)
    assert row.dropped == [(3, 2, MergeRecord(4, row_of(0)))]


def test_offers_two_cycles_apart_both_arrive(sizes):
    row = RowTables(sizes, 0, 0)
    row.cycle(ingress={2: head_from(1, 7)})
    row.cycle()
    row.cycle()
    row.cycle(spine={2: head_from(4, 0)})
    for _ in range(20):
        row.cycle()
    assert all(table.row(1) == row_of(7) and table.row(4) == row_of(0) for table in row.tables)
    assert row.dropped == []


def test_offer_replaced_before_it_is_taken(sizes):
    # the take is chosen a cycle ahead, so a record replaced one cycle after it
    # is offered is never taken, and the newer one reaches every table
    row = RowTables(sizes, 0, 0)
    row.cycle(ingress={2: head_from(1, 7)})
    row.cycle()
    row.cycle(spine={2: head_from(4, 0)})
    for _ in range(20):
        row.cycle()
    assert all(table.row(4) == row_of(0) for table in row.tables)
    assert all(table.row(1) != row_of(7) for tile, table in enumerate(row.tables) if tile != 2)


def test_eight_offers_in_one_cycle(sizes):
    # the pointer takes one a cycle, so the last is written seven cycles after the first
    row = RowTables(sizes, 0, 0)
    spine = {tile: head_from(1 + tile % (sizes.routers - 1), tile % 8) for tile in range(8)}
    row.cycle(spine=spine)
    written = [row.cycle() for _ in range(13)]
    assert written[:4] == [None] * 4
    assert [record.levels[0] for record in written[4:12]] == list(range(8))
    assert written[12] is None


def test_every_offered_record_is_written_within_twelve_cycles(sizes):
    # records carry a serial number in their levels, so each can be traced
    generator = random.Random(7)
    row = RowTables(sizes, 0, 0)
    offered = {}
    lost = set()
    written = {}
    serial = 0
    for cycle in range(3000):
        ingress, spine = {}, {}
        for tile in range(8):
            if generator.random() < 0.12:
                serial += 1
                kind = ingress if generator.random() < 0.5 else spine
                levels = tuple((serial >> (3 * link)) & 7 for link in range(16))
                kind[tile] = Head(5, 0, 40, src_router=1 + serial % (sizes.routers - 1), src_group=0,
                                  levels=levels)
                offered[levels] = (cycle + (3 if kind is ingress else 2), tile)
        dropped = len(row.dropped)
        shared = row.cycle(ingress=ingress, spine=spine)
        lost.update(record.levels for _, _, record in row.dropped[dropped:])
        if shared is not None:
            written[shared.levels] = cycle
    delays = [written[levels] - offered[levels][0] for levels in written]
    assert max(delays) <= 12 and min(delays) == 2
    assert lost

    # a record is never written only when a newer one of its tile replaced it
    offers_by_tile = {}
    for levels, (cycle, tile) in offered.items():
        offers_by_tile.setdefault(tile, []).append((cycle, levels))
    for levels, (cycle, tile) in offered.items():
        if levels in written or levels in lost or cycle >= 2990:
            continue
        assert any(cycle < later <= cycle + 12 for later, _ in offers_by_tile[tile])
