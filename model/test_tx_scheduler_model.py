import random

import pytest

from tx_scheduler_model import (
    CURRENT,
    DEFICIT_MAX,
    DEFICIT_MIN,
    IDLE,
    IDLE_EXHAUSTED,
    NEXT,
    QUEUE,
    TENANT,
    VF,
    Scheduler,
)

LEVELS = (TENANT, VF, QUEUE)
LEVEL_NAMES = ("tenant", "vf", "queue")


def queue_id(tenant, vf, queue):
    return (tenant << 7) | (vf << 3) | queue


# Two sibling queues whose paths part at the given level
SIBLINGS = {
    TENANT: (queue_id(2, 3, 0), queue_id(6, 3, 0)),
    VF: (queue_id(2, 3, 0), queue_id(2, 4, 0)),
    QUEUE: (queue_id(2, 3, 0), queue_id(2, 3, 1)),
}


def node(level, queue):
    return queue >> (7, 3, 0)[level]


def path_deficits(scheduler, queue):
    return tuple(scheduler.deficits[level][node(level, queue)] for level in (QUEUE, VF, TENANT))


def set_path_quanta(scheduler, queue, quantum):
    for level in LEVELS:
        scheduler.write_quantum(level, node(level, queue), quantum)


def parent_at(scheduler, level, queue):
    return scheduler.parent_of(level, node(level, queue))[0]


def sibling_pair(level, quantum, length):
    scheduler = Scheduler()
    for queue in SIBLINGS[level]:
        set_path_quanta(scheduler, queue, quantum)
        scheduler.doorbell(queue, length, False)
    return scheduler


def states(scheduler, level):
    return tuple(scheduler.child_state(level, node(level, queue)) for queue in SIBLINGS[level])


def serve_rounds(scheduler, level, count):
    """Bytes served to each sibling in each of the parent's rounds, a round ending at its swap."""
    first, second = SIBLINGS[level]
    parent = parent_at(scheduler, level, first)
    rounds = []
    served = {first: 0, second: 0}
    while len(rounds) < count:
        flag = parent.current
        queue, length = scheduler.frame()
        served[queue] += length
        if parent.current != flag:
            rounds.append((served[first], served[second]))
            served = {first: 0, second: 0}
    return rounds


# PICK ORDER

def test_pick_order_and_pointers():
    scheduler = Scheduler()
    queues = [queue_id(1, 2, 0), queue_id(1, 2, 6), queue_id(1, 9, 3), queue_id(5, 0, 7)]
    for queue in queues:
        set_path_quanta(scheduler, queue, 1000)
        scheduler.doorbell(queue, 100, False)
        scheduler.apply_return(queue, 65535)

    expected = [
        (queue_id(1, 2, 0), (2, 3, 1)),
        (queue_id(5, 0, 7), (6, 1, 0)),
        (queue_id(1, 9, 3), (2, 10, 4)),
        (queue_id(5, 0, 7), (6, 1, 0)),
        (queue_id(1, 2, 6), (2, 3, 7)),
        (queue_id(5, 0, 7), (6, 1, 0)),
        (queue_id(1, 9, 3), (2, 10, 4)),
        (queue_id(5, 0, 7), (6, 1, 0)),
        (queue_id(1, 2, 0), (2, 3, 1)),
    ]
    for queue, pointers in expected:
        assert scheduler.frame() == (queue, 100)
        assert scheduler.pointers(queue) == pointers

    assert all(scheduler.child_state(QUEUE, queue) == CURRENT for queue in queues)
    assert path_deficits(scheduler, queue_id(1, 2, 0)) == (65335, 130770, 196105)


def test_pick_skips_next_and_idle_children():
    scheduler = Scheduler()
    first, second, third = queue_id(0, 0, 1), queue_id(0, 0, 4), queue_id(0, 0, 6)
    for queue in (first, second, third):
        set_path_quanta(scheduler, queue, 1000)
    scheduler.doorbell(first, 500, False)
    scheduler.doorbell(third, 500, False)

    assert scheduler.select() == (first, 500)
    assert scheduler.child_state(QUEUE, first) == NEXT
    assert scheduler.vfs[0].pointer == 2

    assert scheduler.select() == (third, 500)
    assert scheduler.vfs[0].pointer == 7
    assert scheduler.child_state(QUEUE, second) == IDLE


# DEBITS AND MOVES

def test_debits_and_moves_at_three_levels():
    scheduler = Scheduler()
    queue = queue_id(3, 4, 5)
    scheduler.write_quantum(QUEUE, queue, 1000)
    scheduler.write_quantum(VF, node(VF, queue), 2500)
    scheduler.write_quantum(TENANT, 3, 4000)

    # Returns on inactive queues set the three deficits apart
    scheduler.apply_return(queue, 300)
    scheduler.apply_return(queue_id(3, 4, 6), 500)
    scheduler.apply_return(queue_id(3, 7, 0), 1000)
    assert path_deficits(scheduler, queue) == (300, 800, 1800)

    scheduler.doorbell(queue, 600, False)
    vf_parent = scheduler.vfs[node(VF, queue)]
    tenant_parent = scheduler.tenants[3]

    assert scheduler.select() == (queue, 600)
    assert path_deficits(scheduler, queue) == (700, 200, 1200)
    assert (vf_parent.current, tenant_parent.current, scheduler.root.current) == (1, 0, 0)

    assert scheduler.select() == (queue, 600)
    assert path_deficits(scheduler, queue) == (100, 2100, 600)
    assert (vf_parent.current, tenant_parent.current, scheduler.root.current) == (1, 1, 0)

    # An exact result of 0 moves the node
    assert scheduler.select() == (queue, 600)
    assert path_deficits(scheduler, queue) == (500, 1500, 4000)
    assert (vf_parent.current, tenant_parent.current, scheduler.root.current) == (0, 1, 1)

    assert scheduler.child_state(QUEUE, queue) == CURRENT
    assert scheduler.child_state(VF, node(VF, queue)) == CURRENT
    assert scheduler.child_state(TENANT, 3) == CURRENT


@pytest.mark.parametrize("level", LEVELS, ids=LEVEL_NAMES)
def test_swap_after_selections(level):
    scheduler = sibling_pair(level, 1000, 500)
    first, second = SIBLINGS[level]
    parent = parent_at(scheduler, level, first)

    assert scheduler.select() == (first, 500)
    assert states(scheduler, level) == (NEXT, CURRENT)
    assert parent.current == 0
    assert scheduler.deficits[level][node(level, first)] == 500

    assert scheduler.select() == (second, 500)
    assert states(scheduler, level) == (CURRENT, CURRENT)
    assert parent.current == 1
    assert scheduler.deficits[level][node(level, second)] == 500

    assert scheduler.select() == (first, 500)
    assert states(scheduler, level) == (NEXT, CURRENT)
    assert scheduler.deficits[level][node(level, first)] == 1000


@pytest.mark.parametrize("level", LEVELS, ids=LEVEL_NAMES)
def test_swap_after_doorbells(level):
    scheduler = sibling_pair(level, 1000, 500)
    first, second = SIBLINGS[level]
    parent = parent_at(scheduler, level, first)

    # Emptying the last current child with a sibling in next
    assert scheduler.select() == (first, 500)
    scheduler.doorbell(second, 0, True)
    assert states(scheduler, level) == (CURRENT, IDLE)
    assert parent.current == 1
    assert scheduler.select() == (first, 500)

    # Refilling an exhausted child of an otherwise inactive parent
    scheduler = sibling_pair(level, 1000, 500)
    parent = parent_at(scheduler, level, first)
    assert scheduler.select() == (first, 500)
    scheduler.doorbell(first, 0, True)
    scheduler.doorbell(second, 0, True)
    assert states(scheduler, level) == (IDLE_EXHAUSTED, IDLE)
    assert parent.current == 0
    assert scheduler.select() is None

    scheduler.doorbell(first, 300, False)
    assert states(scheduler, level) == (CURRENT, IDLE)
    assert parent.current == 1
    assert scheduler.select() == (first, 300)


# IDLE, EXHAUSTED

@pytest.mark.parametrize("level", LEVELS, ids=LEVEL_NAMES)
def test_idle_exhausted(level):
    scheduler = sibling_pair(level, 1000, 500)
    first, second = SIBLINGS[level]
    parent = parent_at(scheduler, level, first)

    assert scheduler.select() == (first, 500)
    scheduler.doorbell(first, 0, True)
    assert states(scheduler, level) == (IDLE_EXHAUSTED, CURRENT)

    # Refill in the same round rejoins the next round
    scheduler.doorbell(first, 400, False)
    assert states(scheduler, level) == (NEXT, CURRENT)
    scheduler.doorbell(first, 0, True)
    assert states(scheduler, level) == (IDLE_EXHAUSTED, CURRENT)

    # The swap clears it, so a refill then joins the current round
    assert scheduler.select() == (second, 500)
    assert parent.current == 1
    assert states(scheduler, level) == (IDLE, CURRENT)
    scheduler.doorbell(first, 400, False)
    assert states(scheduler, level) == (CURRENT, CURRENT)
    assert scheduler.select() == (first, 400)


# DOORBELLS

def test_doorbell_state_changes():
    scheduler = Scheduler()
    first, second = queue_id(4, 1, 0), queue_id(4, 1, 1)
    for queue in (first, second):
        set_path_quanta(scheduler, queue, 1000)

    # Empty flag on an idle queue
    scheduler.doorbell(first, 900, True)
    assert scheduler.child_state(QUEUE, first) == IDLE
    assert scheduler.lengths[first] == 0
    assert scheduler.child_state(TENANT, 4) == IDLE

    # Activation up through idle parents
    scheduler.doorbell(first, 900, False)
    scheduler.doorbell(second, 700, False)
    assert scheduler.child_state(QUEUE, first) == CURRENT
    assert scheduler.child_state(VF, node(VF, first)) == CURRENT
    assert scheduler.child_state(TENANT, 4) == CURRENT

    # New length on an active queue keeps its state
    assert scheduler.select() == (first, 900)
    assert scheduler.child_state(QUEUE, first) == NEXT
    scheduler.doorbell(first, 1200, False)
    assert scheduler.child_state(QUEUE, first) == NEXT
    assert scheduler.lengths[first] == 1200

    # Deactivation keeps length and deficit
    scheduler.doorbell(first, 0, True)
    scheduler.doorbell(second, 0, True)
    assert scheduler.lengths[first] == 1200
    assert scheduler.deficits[QUEUE][first] == 100
    assert scheduler.child_state(VF, node(VF, first)) == IDLE
    assert scheduler.child_state(TENANT, 4) == IDLE
    assert scheduler.root.members(CURRENT) == 0


def test_drop_when_doorbell_empties_picked_queue():
    scheduler = Scheduler()
    first, second = queue_id(1, 1, 1), queue_id(1, 1, 2)
    for queue, length in ((first, 500), (second, 700)):
        set_path_quanta(scheduler, queue, 1000)
        scheduler.doorbell(queue, length, False)

    assert scheduler.frame(doorbell=(first, 0, True)) is None
    assert path_deficits(scheduler, first) == (0, 0, 0)
    assert path_deficits(scheduler, second) == (0, 0, 0)
    assert scheduler.pointers(first) == (0, 0, 0)
    assert scheduler.child_state(QUEUE, first) == IDLE
    assert scheduler.child_state(QUEUE, second) == CURRENT

    assert scheduler.frame() == (second, 700)
    assert path_deficits(scheduler, second) == (300, 300, 300)
    assert scheduler.pointers(second) == (2, 2, 3)

    # Only queue in the block
    assert scheduler.frame(doorbell=(second, 0, True)) is None
    assert scheduler.frame() is None
    assert path_deficits(scheduler, second) == (300, 300, 300)


def test_doorbell_empties_sibling_of_picked_queue():
    scheduler = Scheduler()
    first, second = queue_id(1, 1, 1), queue_id(1, 1, 2)
    for queue in (first, second):
        set_path_quanta(scheduler, queue, 1000)
        scheduler.doorbell(queue, 500, False)

    assert scheduler.frame(doorbell=(second, 0, True)) == (first, 500)
    assert scheduler.child_state(QUEUE, second) == IDLE
    assert scheduler.child_state(QUEUE, first) == CURRENT
    assert scheduler.vfs[node(VF, first)].current == 1


def test_doorbell_length_charged_by_same_frame():
    scheduler = Scheduler()
    queue = queue_id(7, 7, 7)
    set_path_quanta(scheduler, queue, 2000)
    scheduler.doorbell(queue, 500, False)

    assert scheduler.frame(doorbell=(queue, 1200, False)) == (queue, 1200)
    assert path_deficits(scheduler, queue) == (800, 800, 800)
    assert scheduler.frame(doorbell=(queue, 0, False)) == (queue, 64)
    assert path_deficits(scheduler, queue) == (736, 736, 736)


def test_activation_seen_from_next_frame():
    scheduler = Scheduler()
    active, joining = queue_id(0, 5, 0), queue_id(0, 2, 0)
    for queue in (active, joining):
        set_path_quanta(scheduler, queue, 100000)

    assert scheduler.frame(doorbell=(active, 300, False)) is None
    assert scheduler.frame(doorbell=(joining, 400, False)) == (active, 300)
    assert scheduler.child_state(VF, node(VF, joining)) == CURRENT
    assert scheduler.frame() == (joining, 400)
    assert scheduler.frame() == (active, 300)


def test_zero_length_charged_as_64():
    scheduler = Scheduler()
    queue = queue_id(9, 0, 3)
    set_path_quanta(scheduler, queue, 1000)
    scheduler.doorbell(queue, 0, False)

    assert scheduler.select() == (queue, 64)
    assert path_deficits(scheduler, queue) == (936, 936, 936)
    assert scheduler.select() == (queue, 64)
    assert path_deficits(scheduler, queue) == (872, 872, 872)
    assert scheduler.lengths[queue] == 0


# RETURNS

def test_returns_at_three_levels():
    scheduler = Scheduler()
    queue, sibling, cousin = queue_id(2, 5, 1), queue_id(2, 5, 4), queue_id(2, 8, 0)

    scheduler.apply_return(queue, 1000)
    scheduler.apply_return(sibling, -3000)
    scheduler.apply_return(cousin, 250)
    assert path_deficits(scheduler, queue) == (1000, -2000, -1750)
    assert path_deficits(scheduler, sibling) == (-3000, -2000, -1750)
    assert path_deficits(scheduler, cousin) == (250, 250, -1750)

    scheduler.apply_return(queue, 0)
    assert path_deficits(scheduler, queue) == (1000, -2000, -1750)
    assert scheduler.child_state(QUEUE, queue) == IDLE


def test_returns_have_no_floor():
    scheduler = Scheduler()
    queue = queue_id(0, 0, 0)
    set_path_quanta(scheduler, queue, 1000)
    scheduler.doorbell(queue, 100, False)

    scheduler.apply_return(queue, -65536)
    scheduler.apply_return(queue, -65536)
    assert path_deficits(scheduler, queue) == (-131072, -131072, -131072)
    assert scheduler.child_state(QUEUE, queue) == CURRENT

    assert scheduler.select() == (queue, 100)
    assert path_deficits(scheduler, queue) == (-130172, -130172, -130172)


def test_deficit_saturation():
    scheduler = Scheduler()
    queue = queue_id(15, 15, 7)

    for _ in range(32):
        scheduler.apply_return(queue, -65536)
    assert path_deficits(scheduler, queue) == (DEFICIT_MIN,) * 3
    scheduler.apply_return(queue, -65536)
    assert path_deficits(scheduler, queue) == (-2097152,) * 3
    scheduler.apply_return(queue, 1)
    assert path_deficits(scheduler, queue) == (-2097151,) * 3

    scheduler.reset()
    for _ in range(32):
        scheduler.apply_return(queue, 65535)
    assert path_deficits(scheduler, queue) == (2097120,) * 3
    scheduler.apply_return(queue, 65535)
    assert path_deficits(scheduler, queue) == (DEFICIT_MAX,) * 3
    scheduler.apply_return(queue, -1)
    assert path_deficits(scheduler, queue) == (2097150,) * 3


def test_commit_saturates_once():
    scheduler = Scheduler()
    queue = queue_id(6, 6, 6)
    set_path_quanta(scheduler, queue, 2000)
    scheduler.doorbell(queue, 1500, False)
    for _ in range(33):
        scheduler.apply_return(queue, -65536)

    assert scheduler.select() == (queue, 1500)
    assert path_deficits(scheduler, queue) == (-2096652,) * 3

    scheduler.reset()
    set_path_quanta(scheduler, queue, 2000)
    scheduler.doorbell(queue, 0, False)
    for _ in range(33):
        scheduler.apply_return(queue, 65535)
    assert scheduler.select() == (queue, 64)
    assert path_deficits(scheduler, queue) == (2097087,) * 3


# SHARES

@pytest.mark.parametrize("level", LEVELS, ids=LEVEL_NAMES)
@pytest.mark.parametrize("ratio", [1, 3, 15])
def test_byte_shares_follow_quanta(level, ratio):
    length = 1500
    scheduler = sibling_pair(level, length, length)
    first, _ = SIBLINGS[level]
    scheduler.write_quantum(level, node(level, first), ratio * length)

    # Deficits start at 0, so the first two rounds are short
    expected = [(length, length), (max(1, ratio - 1) * length, length)]
    expected += [(ratio * length, length)] * 4
    assert serve_rounds(scheduler, level, 6) == expected


def test_byte_shares_with_mixed_lengths():
    scheduler = sibling_pair(QUEUE, 1500, 1500)
    first, second = SIBLINGS[QUEUE]
    scheduler.write_quantum(QUEUE, first, 3000)
    scheduler.write_quantum(QUEUE, second, 1000)
    scheduler.doorbell(second, 500, False)

    expected = [(1500, 500), (1500, 500)] + [(3000, 1000)] * 4
    assert serve_rounds(scheduler, QUEUE, 6) == expected


@pytest.mark.parametrize("level", LEVELS, ids=LEVEL_NAMES)
def test_one_packet_per_round_below_head_length(level):
    scheduler = sibling_pair(level, 1500, 1500)
    first, second = SIBLINGS[level]
    scheduler.write_quantum(level, node(level, first), 1000)
    scheduler.write_quantum(level, node(level, second), 100)

    assert serve_rounds(scheduler, level, 10) == [(1500, 1500)] * 10
    assert scheduler.deficits[level][node(level, first)] == -5000
    assert scheduler.deficits[level][node(level, second)] == -14000

    assert serve_rounds(scheduler, level, 1490) == [(1500, 1500)] * 1490
    assert scheduler.deficits[level][node(level, first)] == -750000
    assert scheduler.deficits[level][node(level, second)] == DEFICIT_MIN


def test_debt_repaid_one_quantum_per_round():
    scheduler = sibling_pair(QUEUE, 3000, 1500)
    first, second = SIBLINGS[QUEUE]
    for level in (VF, TENANT):
        scheduler.write_quantum(level, node(level, first), 1500)
    scheduler.apply_return(second, -6000)

    rounds = []
    debts = []
    for _ in range(7):
        rounds += serve_rounds(scheduler, QUEUE, 1)
        debts.append(scheduler.deficits[QUEUE][second])
    assert rounds == [(1500, 1500)] * 2 + [(3000, 1500)] * 4 + [(3000, 3000)]
    assert debts == [-4500, -3000, -1500, 0, 1500, 3000, 3000]


# FRAME ORDER

def test_ring_write_applies_in_its_slot():
    queue = queue_id(8, 1, 2)
    scheduler = Scheduler()
    set_path_quanta(scheduler, queue, 1000)
    scheduler.doorbell(queue, 500, False)
    assert scheduler.frame(ring=(0, QUEUE, queue, 4000)) == (queue, 500)
    assert scheduler.deficits[QUEUE][queue] == 3500
    assert scheduler.quanta[QUEUE][queue] == 4000

    scheduler = Scheduler()
    set_path_quanta(scheduler, queue, 1000)
    scheduler.doorbell(queue, 500, False)
    assert scheduler.frame(ring=(2, QUEUE, queue, 4000)) == (queue, 500)
    assert scheduler.deficits[QUEUE][queue] == 500
    assert scheduler.quanta[QUEUE][queue] == 4000

    # Slot 1 is free only when no selection starts
    assert scheduler.frame(ring=(1, TENANT, 8, 7000), fifo_words=4) is None
    assert scheduler.quanta[TENANT][8] == 7000
    assert path_deficits(scheduler, queue) == (500, 500, 500)


def test_returns_around_a_commit():
    scheduler = Scheduler()
    queue = queue_id(3, 3, 3)
    set_path_quanta(scheduler, queue, 1000)
    scheduler.doorbell(queue, 500, False)

    assert scheduler.frame(ret=(queue, 600), fifo_words=4) is None
    assert scheduler.frame(ret=(queue, -1000)) == (queue, 500)
    assert scheduler.child_state(QUEUE, queue) == CURRENT
    assert path_deficits(scheduler, queue) == (-900, -900, -900)
    assert scheduler.vfs[node(VF, queue)].current == 0


def test_frame_rejects_clashing_slots():
    scheduler = Scheduler()
    queue = queue_id(0, 0, 0)
    scheduler.doorbell(queue, 100, False)

    with pytest.raises(ValueError):
        scheduler.frame(doorbell=(queue, 100, False), ring=(0, QUEUE, queue, 1))
    with pytest.raises(ValueError):
        scheduler.frame(ring=(1, QUEUE, queue, 1))
    with pytest.raises(ValueError):
        scheduler.frame(ret=(queue, 1), ring=(2, QUEUE, queue, 1))
    with pytest.raises(ValueError):
        scheduler.frame(ring=(0, 3, 0, 1))
    with pytest.raises(ValueError):
        scheduler.write_quantum(TENANT, 16, 1)
    with pytest.raises(ValueError):
        scheduler.write_quantum(QUEUE, 0, 1 << 20)
    with pytest.raises(ValueError):
        scheduler.apply_return(queue, 65536)
    with pytest.raises(ValueError):
        scheduler.doorbell(2048, 0, False)


def test_fifo_start_rule():
    """The word of selection k is in the FIFO at the start of slot 1 of frame k+1."""
    scheduler = Scheduler()
    queue = queue_id(10, 3, 4)
    set_path_quanta(scheduler, queue, 1000)
    scheduler.doorbell(queue, 200, False)
    scheduler.apply_return(queue, 50000)

    # Frame k starts its selection in cycle 3k+1, and a take in that cycle counts only from the next
    take_cycles = [17, 21, 25]
    produced = 0
    outputs = []
    for index in range(9):
        start_cycle = 3 * index + 1
        taken = sum(1 for cycle in take_cycles if cycle < start_cycle)
        outputs.append(scheduler.frame(fifo_words=produced - taken))
        produced += outputs[-1] is not None

    word = (queue, 200)
    assert outputs == [word, word, word, word, None, None, word, word, None]
    assert path_deficits(scheduler, queue) == (48800,) * 3


def test_no_state_change_without_start():
    scheduler = Scheduler()
    queue = queue_id(10, 3, 4)
    set_path_quanta(scheduler, queue, 1000)
    scheduler.doorbell(queue, 200, False)

    assert scheduler.frame(fifo_words=4) is None
    assert path_deficits(scheduler, queue) == (0, 0, 0)
    assert scheduler.pointers(queue) == (0, 0, 0)
    assert scheduler.frame(fifo_words=3) == (queue, 200)
    assert scheduler.pointers(queue) == (11, 4, 5)


def test_reset_clears_state():
    scheduler = sibling_pair(VF, 1000, 500)
    scheduler.select()
    scheduler.reset()

    assert scheduler.select() is None
    assert all(value == 0 for level in LEVELS for value in scheduler.deficits[level])
    assert all(value == 0 for level in LEVELS for value in scheduler.quanta[level])
    assert scheduler.root.bitmaps == [0, 0]
    assert scheduler.root.pointer == 0


# RANDOM RUN

def check_tree(scheduler):
    """Round consistency of every parent, and its activity against its own parent."""
    above = [(scheduler.root, tenant) for tenant in range(16)]
    above += [(scheduler.tenants[vf >> 4], vf & 15) for vf in range(256)]
    for parent, (grandparent, child) in zip(scheduler.tenants + scheduler.vfs, above):
        current_round, next_round = parent.current_round, parent.next_round
        current_members = current_round & ~next_round
        next_members = next_round & ~current_round
        assert current_members or not next_members
        active = (grandparent.current_round ^ grandparent.next_round) >> child & 1
        assert bool(current_members | next_members) == bool(active)

    root = scheduler.root
    assert root.current_round & ~root.next_round or not root.next_round & ~root.current_round


def test_random_run_keeps_rounds_consistent():
    generator = random.Random(7)
    scheduler = Scheduler()
    queues = [queue_id(tenant, vf, queue) for tenant in (0, 5, 15) for vf in (0, 9) for queue in (0, 3, 7)]
    for queue in queues:
        set_path_quanta(scheduler, queue, generator.choice([64, 1500, 9000]))

    seen = set()
    selections = 0
    for _ in range(10000):
        fifo_words = generator.choice([0, 0, 0, 2, 3, 4])
        doorbell = None
        if generator.random() < 0.4:
            doorbell = (generator.choice(queues), generator.choice([0, 64, 1500, 9000]), generator.random() < 0.4)
        ret = None
        if generator.random() < 0.3:
            ret = (generator.choice(queues), generator.randint(-2000, 2000))

        picked = scheduler.pick() if fifo_words < 4 else None
        free = [slot for slot, busy in enumerate((doorbell, picked, ret)) if busy is None]
        ring = None
        if free and generator.random() < 0.1:
            queue = generator.choice(queues)
            level = generator.choice(LEVELS)
            ring = (generator.choice(free), level, node(level, queue), generator.choice([0, 100, 1500, 20000]))

        expected = None
        if picked is not None:
            length = scheduler.lengths[picked]
            if doorbell is not None and doorbell[0] == picked:
                length = doorbell[1]
            expected = (picked, length or 64)
            if doorbell is not None and doorbell[0] == picked and doorbell[2]:
                expected = None

        assert scheduler.frame(doorbell=doorbell, ret=ret, ring=ring, fifo_words=fifo_words) == expected
        selections += expected is not None
        check_tree(scheduler)
        for queue in queues:
            seen.add(scheduler.child_state(QUEUE, queue))
        for tenant in (0, 5, 15):
            seen.add(scheduler.child_state(TENANT, tenant))

    assert seen == {IDLE, CURRENT, NEXT, IDLE_EXHAUSTED}
    assert selections > 2000
