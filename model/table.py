from typing import NamedTuple

from .flit import LEVEL_RESET, LINKS_PER_ROUTER, NUM_TILES


class MergeRecord(NamedTuple):
    router: int
    levels: tuple


def merge_record(head, group, router, routers):
    # A head from another router of the group carries that router's levels, both
    # at the ingress and, until the egress overwrites them, at spine_in.
    if head is None or head.src_group != group:
        return None
    if head.src_router == router or head.src_router >= routers:
        return None
    return MergeRecord(head.src_router, tuple(head.levels))


def fade_step(level):
    if level < 3:
        return level + 1
    if level > 4:
        return level - 1
    return level


class CongestionTable:
    # Fading follows Enhanced global congestion awareness (EGCA) routing,
    # section 4.4 (Other design issues), in steps of one level.

    def __init__(self, sizes, own_router, fade_interval=0x100, glv=None):
        self.entries = sizes.table_entries
        self.routers = sizes.routers
        self.own_router = own_router
        self.fade_interval = fade_interval
        self.reset(glv)

    def reset(self, glv=None):
        self.levels = [LEVEL_RESET] * self.entries
        self.fresh = [False] * self.entries
        self.timer = 0
        self.glv = tuple(glv) if glv is not None else (LEVEL_RESET,) * LINKS_PER_ROUTER

    def set_fade_interval(self, interval):
        self.fade_interval = interval
        if self.timer >= interval:
            self.timer = 0

    def takes(self, record):
        return record is not None and record.router != self.own_router and record.router < self.routers

    def cycle(self, ingress=None, shared=None, glv=None):
        if glv is not None:
            self.glv = tuple(glv)

        # ingress record wins over a shared record for the same router
        writes = {}
        if self.takes(shared):
            writes[shared.router] = shared.levels
        if self.takes(ingress):
            writes[ingress.router] = ingress.levels
        writes[self.own_router] = self.glv

        tick = self.fade_interval != 0 and self.timer == self.fade_interval - 1
        if tick:
            for entry in range(self.entries):
                if not self.fresh[entry]:
                    self.levels[entry] = fade_step(self.levels[entry])
                self.fresh[entry] = False
        if self.fade_interval != 0:
            self.timer = 0 if tick else self.timer + 1

        for router, levels in writes.items():
            base = router * LINKS_PER_ROUTER
            self.levels[base:base + LINKS_PER_ROUTER] = list(levels)
            self.fresh[base:base + LINKS_PER_ROUTER] = [True] * LINKS_PER_ROUTER
        return tick

    def row(self, router):
        base = router * LINKS_PER_ROUTER
        return tuple(self.levels[base:base + LINKS_PER_ROUTER])


class RowMerge:
    def __init__(self, tiles=NUM_TILES):
        self.tiles = tiles
        self.reset()

    def reset(self):
        self.offers = [None] * self.tiles
        self.pointer = 0
        self.broadcast = None
        self.chosen = None
        self.acknowledged = None

    def cycle(self, new_offers):
        shared = self.broadcast

        # the tile chosen in the cycle before is taken now and broadcast in the next cycle
        taken = self.chosen
        self.broadcast = None
        if taken is not None and self.offers[taken] is not None:
            self.broadcast = self.offers[taken]
            self.offers[taken] = None

        # the next take is chosen a cycle ahead, round-robin, passing over the
        # tile taken now and the tile acknowledged now
        self.chosen = None
        for step in range(self.tiles):
            tile = (self.pointer + step) % self.tiles
            if self.offers[tile] is not None and tile != taken and tile != self.acknowledged:
                self.chosen = tile
                self.pointer = (tile + 1) % self.tiles
                break
        self.acknowledged = taken

        # a newer record replaces one not yet taken
        for tile, record in new_offers.items():
            self.offers[tile] = record
        return shared, taken


class RowTables:
    # Cycle 0 is the cycle in which a head is at port_in or spine_in. An ingress
    # record is written in its own tile's table at the end of cycle 2 and offered
    # from cycle 3, a spine record is offered from cycle 2.

    def __init__(self, sizes, group, router, fade_interval=0, glv=None, tiles=NUM_TILES):
        self.group = group
        self.router = router
        self.routers = sizes.routers
        self.tables = [CongestionTable(sizes, router, fade_interval, glv) for _ in range(tiles)]
        self.merge = RowMerge(tiles)
        self.now = 0
        self.pending = {}
        self.dropped = []

    def schedule(self, cycle, kind, tile, record):
        self.pending.setdefault(cycle, []).append((kind, tile, record))

    def cycle(self, ingress=None, spine=None, glv=None):
        # ingress and spine map a tile to the head at its port_in or spine_in pins
        for tile, head in (ingress or {}).items():
            record = merge_record(head, self.group, self.router, self.routers)
            if record is not None:
                self.schedule(self.now + 2, "write", tile, record)
                self.schedule(self.now + 3, "ingress", tile, record)
        for tile, head in (spine or {}).items():
            record = merge_record(head, self.group, self.router, self.routers)
            if record is not None:
                self.schedule(self.now + 2, "spine", tile, record)

        due = self.pending.pop(self.now, [])
        writes = {tile: record for kind, tile, record in due if kind == "write"}
        offers = {tile: record for kind, tile, record in due if kind == "ingress"}

        # an ingress record offered in the same cycle keeps the tile's one offer
        for kind, tile, record in due:
            if kind != "spine":
                continue
            if tile in offers:
                self.dropped.append((self.now, tile, record))
            else:
                offers[tile] = record

        shared, _ = self.merge.cycle(offers)
        for tile, table in enumerate(self.tables):
            table.cycle(ingress=writes.get(tile), shared=shared, glv=glv)
        self.now += 1
        return shared
