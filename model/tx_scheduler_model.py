"""Transaction-level reference model of tx_scheduler."""

TENANT = 0
VF = 1
QUEUE = 2

TENANTS = 16
VFS_PER_TENANT = 16
QUEUES_PER_VF = 8
VF_COUNT = TENANTS * VFS_PER_TENANT
QUEUE_COUNT = VF_COUNT * QUEUES_PER_VF
NODE_COUNTS = (TENANTS, VF_COUNT, QUEUE_COUNT)

DEFICIT_MIN = -(1 << 21)
DEFICIT_MAX = (1 << 21) - 1
QUANTUM_MAX = (1 << 20) - 1
LENGTH_MAX = (1 << 16) - 1
DIFFERENCE_MIN = -(1 << 16)
DIFFERENCE_MAX = (1 << 16) - 1
ZERO_LENGTH_CHARGE = 64
FIFO_DEPTH = 4

IDLE = "idle"
CURRENT = "current"
NEXT = "next"
IDLE_EXHAUSTED = "idle, exhausted"

# (C bit, N bit) of each child state
STATE_BITS = {
    IDLE: (0, 0),
    CURRENT: (1, 0),
    NEXT: (0, 1),
    IDLE_EXHAUSTED: (1, 1),
}
BITS_STATE = {bits: state for state, bits in STATE_BITS.items()}


def saturate(value):
    return max(DEFICIT_MIN, min(DEFICIT_MAX, value))


def tenant_of(queue_id):
    return queue_id >> 7


def vf_of(queue_id):
    return queue_id >> 3


def check_range(name, value, low, high):
    if not low <= value <= high:
        raise ValueError(f"{name} {value} outside {low} to {high}")


class Parent:
    """Root, tenant or VF: two child bitmaps, the current-round flag and the pointer."""

    def __init__(self, width):
        self.width = width
        self.bitmaps = [0, 0]
        self.current = 0  # which bitmap holds the current round
        self.pointer = 0

    @property
    def current_round(self):
        return self.bitmaps[self.current]

    @property
    def next_round(self):
        return self.bitmaps[1 - self.current]

    def state(self, child):
        current_bit = (self.current_round >> child) & 1
        next_bit = (self.next_round >> child) & 1
        return BITS_STATE[(current_bit, next_bit)]

    def set_state(self, child, state):
        current_bit, next_bit = STATE_BITS[state]
        mask = 1 << child
        self.bitmaps[self.current] = (self.current_round & ~mask) | (current_bit << child)
        self.bitmaps[1 - self.current] = (self.next_round & ~mask) | (next_bit << child)

    def members(self, state):
        current_bit, next_bit = STATE_BITS[state]
        current_mask = self.current_round if current_bit else ~self.current_round
        next_mask = self.next_round if next_bit else ~self.next_round
        return current_mask & next_mask & ((1 << self.width) - 1)

    def is_active(self):
        return (self.members(CURRENT) | self.members(NEXT)) != 0

    def pick(self):
        candidates = self.members(CURRENT)
        for offset in range(self.width):
            child = (self.pointer + offset) % self.width
            if (candidates >> child) & 1:
                return child
        return None

    def swap_if_due(self):
        if self.members(CURRENT) or not self.members(NEXT):
            return
        exhausted = self.members(IDLE_EXHAUSTED)
        self.current = 1 - self.current
        self.bitmaps[0] &= ~exhausted
        self.bitmaps[1] &= ~exhausted


def join(parent, child):
    if parent.state(child) == IDLE:
        parent.set_state(child, CURRENT)
    elif parent.state(child) == IDLE_EXHAUSTED:
        parent.set_state(child, NEXT)


def leave(parent, child):
    if parent.state(child) == CURRENT:
        parent.set_state(child, IDLE)
    elif parent.state(child) == NEXT:
        parent.set_state(child, IDLE_EXHAUSTED)


class Scheduler:
    """Three-level deficit weighted round-robin over 16 tenants, 16 VFs each and 8 queues each.

    The caller keeps the output FIFO and passes its occupancy at the start of slot 1 to frame().
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.deficits = [[0] * count for count in NODE_COUNTS]
        self.quanta = [[0] * count for count in NODE_COUNTS]
        self.lengths = [0] * QUEUE_COUNT
        self.root = Parent(TENANTS)
        self.tenants = [Parent(VFS_PER_TENANT) for _ in range(TENANTS)]
        self.vfs = [Parent(QUEUES_PER_VF) for _ in range(VF_COUNT)]

    # INTROSPECTION
    def parents(self, queue_id):
        """VF, tenant and root above a queue, each with the child index below it."""
        vf = vf_of(queue_id)
        tenant = tenant_of(queue_id)
        return [
            (self.vfs[vf], queue_id % QUEUES_PER_VF),
            (self.tenants[tenant], vf % VFS_PER_TENANT),
            (self.root, tenant),
        ]

    def parent_of(self, level, index):
        check_range("level", level, TENANT, QUEUE)
        check_range("index", index, 0, NODE_COUNTS[level] - 1)
        if level == TENANT:
            return self.root, index
        if level == VF:
            return self.tenants[index // VFS_PER_TENANT], index % VFS_PER_TENANT
        return self.vfs[index // QUEUES_PER_VF], index % QUEUES_PER_VF

    def child_state(self, level, index):
        parent, child = self.parent_of(level, index)
        return parent.state(child)

    def pointers(self, queue_id):
        """Root, tenant and VF pointers on the path of a queue."""
        return (
            self.root.pointer,
            self.tenants[tenant_of(queue_id)].pointer,
            self.vfs[vf_of(queue_id)].pointer,
        )

    def charged_length(self, queue_id):
        return self.lengths[queue_id] or ZERO_LENGTH_CHARGE

    # SELECTION
    def pick(self):
        """Queue ID that the next selection takes, or None when the root has no current tenant."""
        tenant = self.root.pick()
        if tenant is None:
            return None
        vf = tenant * VFS_PER_TENANT + self.tenants[tenant].pick()
        return vf * QUEUES_PER_VF + self.vfs[vf].pick()

    def commit(self, queue_id):
        """Charge a pick and return its selection word, or None when the queue has gone inactive."""
        if self.child_state(QUEUE, queue_id) in (IDLE, IDLE_EXHAUSTED):
            return None

        length = self.charged_length(queue_id)
        nodes = [(QUEUE, queue_id), (VF, vf_of(queue_id)), (TENANT, tenant_of(queue_id))]
        for (parent, child), (level, index) in zip(self.parents(queue_id), nodes):
            parent.pointer = (child + 1) % parent.width
            exact = self.deficits[level][index] - length
            if exact > 0:
                self.deficits[level][index] = saturate(exact)
            else:
                parent.set_state(child, NEXT)
                self.deficits[level][index] = saturate(exact + self.quanta[level][index])

        for parent, _ in self.parents(queue_id):
            parent.swap_if_due()
        return (queue_id, length)

    def select(self):
        queue_id = self.pick()
        if queue_id is None:
            return None
        return self.commit(queue_id)

    # DOORBELL
    def doorbell(self, queue_id, length, empty):
        check_range("queue ID", queue_id, 0, QUEUE_COUNT - 1)
        check_range("length", length, 0, LENGTH_MAX)
        path = self.parents(queue_id)

        if not empty:
            self.lengths[queue_id] = length
            for parent, child in path:
                was_active = parent.is_active()
                join(parent, child)
                if was_active:
                    break
        else:
            for parent, child in path:
                leave(parent, child)
                if parent.is_active():
                    break

        for parent, _ in path:
            parent.swap_if_due()

    # RETURN
    def apply_return(self, queue_id, difference):
        check_range("queue ID", queue_id, 0, QUEUE_COUNT - 1)
        check_range("difference", difference, DIFFERENCE_MIN, DIFFERENCE_MAX)
        for level, index in ((QUEUE, queue_id), (VF, vf_of(queue_id)), (TENANT, tenant_of(queue_id))):
            self.deficits[level][index] = saturate(self.deficits[level][index] + difference)

    # QUANTUM WRITE
    def write_quantum(self, level, index, quantum):
        check_range("level", level, TENANT, QUEUE)
        check_range("index", index, 0, NODE_COUNTS[level] - 1)
        check_range("quantum", quantum, 0, QUANTUM_MAX)
        self.quanta[level][index] = quantum

    # FRAME
    def frame(self, doorbell=None, ret=None, ring=None, fifo_words=0):
        """Apply one frame and return its selection word (queue ID, charged length) or None.

        doorbell is (queue ID, length, empty), ret is (queue ID, difference) and ring is
        (slot, level, index, quantum).
        """
        ring_slot = None
        if ring is not None:
            ring_slot, level, index, quantum = ring
            check_range("ring slot", ring_slot, 0, 2)

        picked = self.pick() if fifo_words < FIFO_DEPTH else None

        if ring_slot == 0 and doorbell is not None:
            raise ValueError("a ring write in slot 0 leaves no room for a doorbell")
        if ring_slot == 1 and picked is not None:
            raise ValueError("a ring write in slot 1 cannot meet a selection start")
        if ring_slot == 2 and ret is not None:
            raise ValueError("a ring write in slot 2 leaves no room for a return")

        if doorbell is not None:
            self.doorbell(*doorbell)
        elif ring_slot == 0:
            self.write_quantum(level, index, quantum)

        word = None
        if picked is not None:
            word = self.commit(picked)
        elif ring_slot == 1:
            self.write_quantum(level, index, quantum)

        if ret is not None:
            self.apply_return(*ret)
        elif ring_slot == 2:
            self.write_quantum(level, index, quantum)
        return word
