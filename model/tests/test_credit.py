import random

import pytest

from model.credit import CreditLink, CreditReceiver, CreditSender, IngressBuffer


def run_replay(link, cycles):
    issued = []
    for _ in range(cycles):
        link.cycle()
        issued.append([int(credit) for credit in link.issued])
    return issued


def test_owed_after_reset_and_replay():
    link = CreditLink(flit_latency=3, credit_latency=3)
    link.reset(cycles=16)
    assert link.receiver.owed == [32] * 4
    assert link.sender.held == [0] * 4

    # the sender's ready needs the wire and the receiver's register before credits flow
    issued = run_replay(link, 40)
    assert issued[:4] == [[0] * 4] * 4
    assert issued[4:36] == [[1] * 4] * 32
    assert issued[36:] == [[0] * 4] * 4
    assert link.sender.held == [32] * 4
    assert link.receiver.owed == [0] * 4


def test_departing_flit_during_the_replay():
    link = CreditLink(flit_latency=3, credit_latency=3)
    link.reset(cycles=16)
    credits_seen = [0] * 4
    sent_in = None
    for cycle in range(70):
        sent = None
        if sent_in is None and link.sender.can_send(1):
            sent_in = cycle
            sent = (1, "flit")
        departing = [1] if sent_in is not None and cycle == sent_in + 4 else []
        owed_before = list(link.receiver.owed)
        left = link.cycle(sent, departing)
        if departing:
            assert left == ["flit"]
            assert 0 < owed_before[1] < 32
        for vc in range(4):
            credits_seen[vc] += link.issued[vc]
            assert link.balance(vc) == 32
    assert credits_seen == [32, 33, 32, 32]
    assert link.sender.held == [32] * 4
    assert link.buffer.errors == 0


def drive(link, generator, cycles, next_sent, next_received, enable_toggle=0.0):
    delivered = 0
    for _ in range(cycles):
        if generator.random() < enable_toggle:
            link.enable = not link.enable
        sent = None
        vc = generator.randrange(4)
        if not link.sender_reset and link.sender.can_send(vc) and generator.random() < 0.8:
            sent = (vc, next_sent[vc])
            next_sent[vc] += 1
        departing = [vc for vc in range(4) if generator.random() < 0.45]
        queued = [vc for vc in departing if link.buffer.queues[vc] and not link.receiver_reset]
        for departed_vc, flit in zip(queued, link.cycle(sent, departing)):
            assert flit == next_received[departed_vc]
            next_received[departed_vc] += 1
            delivered += 1
        if not link.in_reset:
            for vc in range(4):
                assert link.balance(vc) == 32
    return delivered


@pytest.mark.parametrize("seed", range(6))
def test_no_credit_lost_or_duplicated(seed):
    # each end leaves reset in its own cycle, and ENABLE is cleared and set in operation
    generator = random.Random(seed)
    flit_latency = generator.randrange(1, 6)
    credit_latency = generator.randrange(1, 6)
    ready_latency = generator.randrange(0, credit_latency + 1)
    link = CreditLink(flit_latency, credit_latency, ready_latency=ready_latency)
    next_sent = [0] * 4
    next_received = [0] * 4
    delivered = 0
    for _ in range(6):
        link.assert_reset(16 + generator.randrange(12), 16 + generator.randrange(12))
        next_sent = [0] * 4
        next_received = [0] * 4
        link.enable = True
        delivered += drive(link, generator, 3000, next_sent, next_received, enable_toggle=1 / 400)
    assert link.buffer.errors == 0
    assert delivered > 6000

    link.enable = True
    for _ in range(200):
        queued = [vc for vc in range(4) if link.buffer.queues[vc]]
        for departed_vc, flit in zip(queued, link.cycle(None, range(4))):
            assert flit == next_received[departed_vc]
            next_received[departed_vc] += 1
    assert link.sender.held == [32] * 4
    assert next_received == next_sent


class ReceiverWithoutReadyRule(CreditReceiver):
    def cycle(self, departed=(), sender_ready=True, enable=True):
        return super().cycle(departed, True, enable)


def lost_credits(sender_cycles, receiver_cycles, credit_latency=3, ready_latency=3, receiver=None):
    link = CreditLink(flit_latency=3, credit_latency=credit_latency, ready_latency=ready_latency)
    if receiver is not None:
        link.receiver = receiver
    link.assert_reset(sender_cycles, receiver_cycles)
    run_replay(link, max(sender_cycles, receiver_cycles) + 60)
    assert not link.in_reset
    return [32 - link.balance(vc) for vc in range(4)]


@pytest.mark.parametrize("skew", range(-8, 9))
def test_release_in_any_order_keeps_every_credit(skew):
    for credit_latency in range(1, 5):
        for ready_latency in range(0, credit_latency + 1):
            assert lost_credits(16 + max(skew, 0), 16 + max(-skew, 0), credit_latency, ready_latency) == [0] * 4


def test_credits_before_the_senders_ready_are_lost():
    # model checking, case 1: the receiver leaves reset first and returns credits at once
    assert lost_credits(16, 16, receiver=ReceiverWithoutReadyRule()) == [0] * 4

    # credits leave from cycle 17 and reach the sender from cycle 20, which
    # ignores them up to its first cycle out of reset (24)
    assert lost_credits(24, 16, receiver=ReceiverWithoutReadyRule()) == [5] * 4


def test_credit_ahead_of_the_receivers_ready_is_lost():
    # model checking, case 4: the credit path is shorter than the ready path
    assert lost_credits(16, 24, credit_latency=2, ready_latency=2) == [0] * 4
    assert lost_credits(16, 24, credit_latency=2, ready_latency=3) == [1] * 4


def test_enable_holds_the_owed_credits():
    link = CreditLink(flit_latency=2, credit_latency=2)
    link.enable = False
    link.reset(cycles=16)
    assert run_replay(link, 50) == [[0] * 4] * 50
    assert link.receiver.owed == [32] * 4
    link.enable = True
    issued = run_replay(link, 40)
    assert sum(credit[0] for credit in issued) == 32
    assert link.sender.held == [32] * 4

    # cleared in operation: a flit still departs and its credit waits
    sent = (2, "flit")
    link.cycle(sent)
    link.enable = False
    link.cycle()
    link.cycle()
    assert link.cycle(departing=[2]) == ["flit"]
    assert run_replay(link, 20) == [[0] * 4] * 20
    assert link.receiver.owed == [0, 0, 1, 0]
    link.enable = True
    run_replay(link, 10)
    assert link.sender.held == [32] * 4


def test_full_buffer_drops_and_counts():
    buffer = IngressBuffer(depth=32)
    accepted = [buffer.accept(2, index) for index in range(33)]
    assert accepted == [True] * 32 + [False]
    assert buffer.errors == 1
    assert len(buffer.queues[2]) == 32


def test_sender_refuses_without_credit():
    sender = CreditSender()
    sender.cycle()
    with pytest.raises(RuntimeError):
        sender.cycle(sent_vc=0)


def test_sender_ignores_credits_until_the_receivers_ready():
    sender = CreditSender()
    sender.cycle(returned=[True] * 4, receiver_ready=False)
    sender.cycle(returned=[True] * 4)
    assert sender.held == [0] * 4 and not sender.can_send(0)
    sender.cycle(returned=[True, False, False, True])
    assert sender.held == [1, 0, 0, 1]
    sender.cycle(receiver_ready=False)
    sender.cycle()
    assert sender.held == [0] * 4


def test_receiver_sends_one_credit_a_cycle():
    receiver = CreditReceiver(depth=2)
    assert receiver.cycle() == [False] * 4
    assert receiver.cycle(departed=[0, 0]) == [True] * 4
    assert receiver.owed == [3, 1, 1, 1]
    assert receiver.cycle() == [True] * 4
    assert receiver.cycle() == [True, False, False, False]
    assert receiver.cycle() == [True, False, False, False]
    assert receiver.cycle() == [False] * 4
