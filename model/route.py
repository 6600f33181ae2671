from dataclasses import dataclass
from typing import NamedTuple

from .flit import (LINKS_PER_ROUTER, NUM_COLUMNS, PHASE_MIN, PHASE_MIN_SOURCE, PHASE_NEW,
                   PHASE_VALIANT)
from .table import CongestionTable, merge_record

LFSR_SEED = 0xACE1
LFSR_TAPS = 0xB400

LOCAL = "local"
GLOBAL = "global"
TERMINAL = "terminal"


def lfsr_reset_value(tile_index):
    return LFSR_SEED ^ (tile_index << 13)


def lfsr_next(value):
    return (value >> 1) ^ (LFSR_TAPS if value & 1 else 0)


def draw_link(value, entries, k_min):
    index = (value * (entries - 1)) >> 16
    return index if index < k_min else index + 1


class Lfsr:
    def __init__(self, tile_index, entries):
        self.tile_index = tile_index
        self.entries = entries
        self.reset()

    def reset(self):
        self.state = lfsr_reset_value(self.tile_index)

    def draw(self, k_min):
        value = self.state
        self.state = lfsr_next(value)
        return draw_link(value, self.entries, k_min), value


@dataclass(frozen=True)
class PortConfig:
    sizes: object
    group: int
    router: int
    local_port: tuple
    global_port: tuple
    bias: int = 0

    def __post_init__(self):
        if len(self.local_port) != self.sizes.routers or len(self.global_port) != LINKS_PER_ROUTER:
            raise ValueError("port table sizes do not match TABLE_ENTRIES")

    def link_to(self, group):
        return (group - self.group - 1) % self.sizes.groups

    def group_of_link(self, link):
        return (self.group + link + 1) % self.sizes.groups

    def owner(self, link):
        return link // LINKS_PER_ROUTER

    def port_of_link(self, link):
        if self.owner(link) == self.router:
            return self.global_port[link % LINKS_PER_ROUTER]
        return self.local_port[self.owner(link)]

    def kind_of_link(self, link):
        return GLOBAL if self.owner(link) == self.router else LOCAL


class Decision(NamedTuple):
    rule: int
    port: int
    kind: str
    vc: int
    phase: int
    int_group: int
    link: int = None
    k_min: int = None
    k_val: int = None
    valiant: bool = None
    draw_value: int = None

    @property
    def row(self):
        return self.port // NUM_COLUMNS

    @property
    def column(self):
        return self.port % NUM_COLUMNS

    def apply(self, head):
        return head.with_route(self.phase, self.int_group)


def hops_weight(config, link, base):
    return base + (1 if config.owner(link) != config.router else 0)


def route_head(head, config, levels, draw):
    # own group, no table read and no draw
    if head.dst_group == config.group:
        phase = PHASE_MIN if head.phase == PHASE_NEW else head.phase
        if head.dst_router == config.router:
            return Decision(1, head.dst_port, TERMINAL, 0, phase, head.int_group)
        return Decision(1, config.local_port[head.dst_router], LOCAL, 3, phase, head.int_group)

    # follow a decided route
    if head.phase == PHASE_VALIANT and head.int_group == config.group:
        link = config.link_to(head.dst_group)
        kind = config.kind_of_link(link)
        vc = 2 if kind == LOCAL else 1
        return Decision(2, config.port_of_link(link), kind, vc, head.phase, head.int_group, link)
    if head.phase in (PHASE_VALIANT, PHASE_MIN):
        rule = 3 if head.phase == PHASE_VALIANT else 4
        target = head.int_group if head.phase == PHASE_VALIANT else head.dst_group
        link = config.link_to(target)
        kind = config.kind_of_link(link)
        vc = 1 if kind == LOCAL else 0
        return Decision(rule, config.port_of_link(link), kind, vc, head.phase, head.int_group, link)

    # decision (phase new) or progressive step (phase minimal in source group)
    k_min = config.link_to(head.dst_group)
    k_val, draw_value = draw(k_min)
    score_min = levels[k_min] * hops_weight(config, k_min, 2)
    score_val = levels[k_val] * hops_weight(config, k_val, 4) + config.bias
    valiant = score_min > score_val
    deciding = head.phase == PHASE_NEW
    rule = 5 if deciding else 6
    link = k_val if valiant else k_min
    kind = config.kind_of_link(link)
    vc = 0 if deciding or kind == GLOBAL else 1
    if valiant:
        phase = PHASE_VALIANT
        int_group = config.group_of_link(k_val)
    else:
        # a minimal head keeps the int_group it arrived with
        phase = PHASE_MIN_SOURCE if deciding and kind == LOCAL else PHASE_MIN
        int_group = head.int_group
    return Decision(rule, config.port_of_link(link), kind, vc, phase, int_group, link,
                    k_min, k_val, valiant, draw_value)


class Tile:
    def __init__(self, config, tile_index, fade_interval=0, glv=None):
        self.config = config
        self.tile_index = tile_index
        self.lfsr = Lfsr(tile_index, config.sizes.table_entries)
        self.table = CongestionTable(config.sizes, config.router, fade_interval, glv)

    def ingress_record(self, head):
        return merge_record(head, self.config.group, self.config.router, self.config.sizes.routers)

    def accept_head(self, head, shared=None, glv=None):
        self.table.cycle(ingress=self.ingress_record(head), shared=shared, glv=glv)
        return route_head(head, self.config, self.table.levels, self.lfsr.draw)
