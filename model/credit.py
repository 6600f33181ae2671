from collections import deque

from .flit import NUM_VCS, VC_DEPTH


class CreditReceiver:
    def __init__(self, depth=VC_DEPTH, vcs=NUM_VCS):
        self.depth = depth
        self.vcs = vcs
        self.reset()

    def reset(self):
        self.owed = [self.depth] * self.vcs
        self.sender_ready = False
        self.enable = False

    def cycle(self, departed=(), sender_ready=True, enable=True):
        # credits leave only while the registered sender's ready and ENABLE are high
        returning = self.sender_ready and self.enable
        credits = [returning and owed > 0 for owed in self.owed]
        for vc in range(self.vcs):
            self.owed[vc] -= credits[vc]
        for vc in departed:
            self.owed[vc] += 1
        self.sender_ready = sender_ready
        self.enable = enable
        return credits


class CreditSender:
    def __init__(self, vcs=NUM_VCS):
        self.vcs = vcs
        self.reset()

    def reset(self):
        self.held = [0] * self.vcs
        self.receiver_ready = False

    def can_send(self, vc):
        return self.receiver_ready and self.held[vc] > 0

    def cycle(self, sent_vc=None, returned=(), receiver_ready=True):
        if sent_vc is not None:
            if not self.can_send(sent_vc):
                raise RuntimeError(f"flit sent on VC {sent_vc} without a credit")
            self.held[sent_vc] -= 1

        # credits that arrive before the receiver's ready is registered are ignored
        if self.receiver_ready:
            for vc, credit in enumerate(returned):
                self.held[vc] += int(credit)
        else:
            self.held = [0] * self.vcs
        self.receiver_ready = receiver_ready


class IngressBuffer:
    def __init__(self, depth=VC_DEPTH, vcs=NUM_VCS):
        self.depth = depth
        self.vcs = vcs
        self.reset()

    def reset(self):
        self.queues = [deque() for _ in range(self.vcs)]
        self.errors = 0

    def accept(self, vc, flit):
        if len(self.queues[vc]) >= self.depth:
            self.errors += 1
            return False
        self.queues[vc].append(flit)
        return True

    def depart(self, vc):
        return self.queues[vc].popleft()


class Wire:
    def __init__(self, latency, idle=None):
        self.latency = latency
        self.idle = idle
        self.reset()

    def reset(self):
        self.stages = deque([self.idle] * self.latency)

    def cycle(self, item):
        if not self.latency:
            return item
        self.stages.append(item)
        return self.stages.popleft()

    def items(self):
        return [item for item in self.stages if item is not None]


class CreditLink:
    # Latencies count the registers and wire stages between the two ends. A ready
    # bit enters its wire in the first cycle in which its end is out of reset and
    # is registered at the other end. The receiver's first credit leaves a cycle
    # later at the earliest, so it reaches the sender behind the receiver's ready
    # only while the credit latency is at least the ready latency.

    def __init__(self, flit_latency=3, credit_latency=3, depth=VC_DEPTH, vcs=NUM_VCS,
                 ready_latency=None):
        self.vcs = vcs
        self.depth = depth
        self.sender = CreditSender(vcs)
        self.receiver = CreditReceiver(depth, vcs)
        self.buffer = IngressBuffer(depth, vcs)
        self.flit_wire = Wire(flit_latency)
        self.credit_wire = Wire(credit_latency)
        ready_latency = credit_latency if ready_latency is None else ready_latency
        self.tx_ready_wire = Wire(ready_latency, False)
        self.rx_ready_wire = Wire(ready_latency, False)
        self.sender_reset = 0
        self.receiver_reset = 0
        self.enable = True
        self.issued = [False] * vcs

    @property
    def in_reset(self):
        return self.sender_reset > 0 or self.receiver_reset > 0

    def assert_reset(self, sender_cycles, receiver_cycles=None):
        # both ends enter reset together and may leave it in different cycles
        self.sender_reset = sender_cycles
        self.receiver_reset = sender_cycles if receiver_cycles is None else receiver_cycles
        self.sender.reset()
        self.receiver.reset()
        self.buffer.reset()

    def reset(self, cycles, sender_extra=0, receiver_extra=0):
        self.assert_reset(cycles + sender_extra, cycles + receiver_extra)
        while self.in_reset:
            self.cycle()

    def cycle(self, sent=None, departing=()):
        # sent is (vc, flit) or None, departing lists the VCs read from the buffer
        sender_held = self.sender_reset > 0
        receiver_held = self.receiver_reset > 0
        if sent is not None and sender_held:
            raise RuntimeError("flit sent by a sender in reset")

        departed = []
        if not receiver_held:
            departed = [vc for vc in departing if self.buffer.queues[vc]]
        leaving = [self.buffer.depart(vc) for vc in departed]

        tx_ready_seen = self.tx_ready_wire.cycle(not sender_held)
        rx_ready_seen = self.rx_ready_wire.cycle(not receiver_held)
        if receiver_held:
            self.receiver.reset()
            credits = [False] * self.vcs
        else:
            credits = self.receiver.cycle(departed, tx_ready_seen, self.enable)
        self.issued = credits
        returned = self.credit_wire.cycle(credits)
        if sender_held:
            self.sender.reset()
        else:
            self.sender.cycle(sent[0] if sent else None, returned or (), rx_ready_seen)

        # a receiver in reset ignores flits
        arrived = self.flit_wire.cycle(sent)
        if arrived is not None and not receiver_held:
            self.buffer.accept(*arrived)

        self.sender_reset = max(0, self.sender_reset - 1)
        self.receiver_reset = max(0, self.receiver_reset - 1)
        return leaving

    def balance(self, vc):
        # held + credits on the wire + flits on the wire + buffered + owed
        wire_credits = sum(int(credits[vc]) for credits in self.credit_wire.items())
        wire_flits = sum(1 for flit in self.flit_wire.items() if flit[0] == vc)
        return (self.sender.held[vc] + wire_credits + wire_flits
                + len(self.buffer.queues[vc]) + self.receiver.owed[vc])
