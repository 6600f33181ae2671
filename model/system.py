from dataclasses import dataclass

from .flit import LINKS_PER_ROUTER, NUM_COLUMNS, NUM_TILES, Head
from .route import GLOBAL, LOCAL, TERMINAL, Lfsr, PortConfig, route_head
from .table import CongestionTable, merge_record

PORTS = NUM_TILES * NUM_COLUMNS


def port_number(row, column):
    return row * NUM_COLUMNS + column


def column_layout(sizes, router):
    # global ports in columns 0 and 1, local ports in columns 2 and 3, terminals in 4 to 7
    global_port = tuple(port_number(link % 8, link // 8) for link in range(LINKS_PER_ROUTER))
    local_port = tuple(port_number(peer % 8, 2 + peer // 8) for peer in range(sizes.routers))
    terminals = tuple(port_number(row, column) for row in range(NUM_TILES) for column in range(4, 8))
    return local_port, global_port, terminals


def packed_layout(sizes, router):
    # numbered in order: global, local, then terminal ports, so columns mix kinds
    global_port = tuple(range(LINKS_PER_ROUTER))
    local_port = tuple(LINKS_PER_ROUTER + peer for peer in range(sizes.routers))
    terminals = tuple(range(LINKS_PER_ROUTER + sizes.routers, PORTS))
    return local_port, global_port, terminals


def port_kinds(local_port, global_port, terminals, router):
    kinds = {}
    for peer, port in enumerate(local_port):
        if peer != router:
            kinds[port] = LOCAL
    for port in global_port:
        kinds[port] = GLOBAL
    for port in terminals:
        kinds[port] = TERMINAL
    if len(kinds) != len(set(local_port) - {local_port[router]}) + len(global_port) + len(terminals):
        raise ValueError("a port is configured twice")
    return kinds


def mixed_columns(kinds):
    by_column = {}
    for port, kind in kinds.items():
        by_column.setdefault(port % NUM_COLUMNS, set()).add(kind)
    return sorted(column for column, found in by_column.items() if len(found) > 1)


@dataclass(frozen=True)
class Hop:
    group: int
    router: int
    in_port: int
    decision: object
    head: Head

    @property
    def channel(self):
        return (self.group, self.router, self.decision.port, self.decision.vc)


class System:
    def __init__(self, sizes, layout=column_layout, bias=0, fade_interval=0, glv=None):
        self.sizes = sizes
        self.layout = layout
        self.bias = bias
        self.fade_interval = fade_interval
        self.glv_source = glv
        self.configs = {}
        self.kinds = {}
        self.terminals = {}
        self.glv = {}
        self.tables = {}
        self.lfsrs = {}

    def config(self, group, router):
        key = (group, router)
        if key not in self.configs:
            local_port, global_port, terminals = self.layout(self.sizes, router)
            self.configs[key] = PortConfig(self.sizes, group, router, local_port, global_port, self.bias)
            self.kinds[router] = port_kinds(local_port, global_port, terminals, router)
            self.terminals[router] = terminals
        return self.configs[key]

    def ports(self, router):
        self.config(0, router)
        return self.kinds[router]

    def kind(self, router, port):
        return self.ports(router).get(port)

    def terminal_ports(self, router):
        self.config(0, router)
        return self.terminals[router]

    def levels_of(self, group, router):
        key = (group, router)
        if key not in self.glv:
            if self.glv_source is None:
                self.glv[key] = (3,) * LINKS_PER_ROUTER
            else:
                self.glv[key] = tuple(self.glv_source(group, router))
        return self.glv[key]

    def table(self, group, router, row):
        # one table per row, as if every tile of the row had heard every record of the row
        key = (group, router, row)
        if key not in self.tables:
            self.tables[key] = CongestionTable(self.sizes, router, self.fade_interval, self.levels_of(group, router))
        return self.tables[key]

    def lfsr(self, group, router, port):
        key = (group, router, port)
        if key not in self.lfsrs:
            self.lfsrs[key] = Lfsr(port % NUM_COLUMNS, self.sizes.table_entries)
        return self.lfsrs[key]

    def far_end(self, group, router, port):
        config = self.config(group, router)
        kind = self.kind(router, port)
        if kind == LOCAL:
            peer = config.local_port.index(port)
            return group, peer, self.config(group, peer).local_port[router]
        if kind == GLOBAL:
            link = router * LINKS_PER_ROUTER + config.global_port.index(port)
            far_group = config.group_of_link(link)
            far_link = self.sizes.table_entries - 1 - link
            far_router = far_link // LINKS_PER_ROUTER
            far_port = self.config(far_group, far_router).global_port[far_link % LINKS_PER_ROUTER]
            return far_group, far_router, far_port
        if kind == TERMINAL:
            return None
        raise ValueError(f"port {port} of router {router} is not configured")

    def inject(self, group, router, dst_group, dst_router, dst_port, payload=0):
        # terminals name the own router as sender, which the table ignores
        return Head(dst_group, dst_router, dst_port, src_router=router, src_group=group,
                    levels=self.levels_of(group, router), payload=payload)

    def walk(self, group, router, in_port, head, limit=16):
        hops = []
        while len(hops) < limit:
            config = self.config(group, router)
            glv = self.levels_of(group, router)
            record = merge_record(head, group, router, self.sizes.routers)
            table = self.table(group, router, in_port // NUM_COLUMNS)
            table.cycle(ingress=record, glv=glv)
            decision = route_head(head, config, table.levels, self.lfsr(group, router, in_port).draw)
            head = decision.apply(head)
            hops.append(Hop(group, router, in_port, decision, head))

            # the egress offers the same levels to the row it leaves from
            self.table(group, router, decision.row).cycle(shared=record, glv=glv)
            far = self.far_end(group, router, decision.port)
            if far is None:
                return hops
            head = head.from_sender(router, group, self.levels_of(group, router))
            group, router, in_port = far
        raise RuntimeError(f"route longer than {limit} hops: {hops}")
