# Configuration ring model

from dataclasses import dataclass, field

READ = 0b00
WRITE = 0b01
COMMIT = 0b10
RESERVED = 0b11
KIND_NAMES = {READ: "read", WRITE: "write", COMMIT: "commit", RESERVED: "reserved"}

NO_ANSWER = 0x00
ACCEPTED = 0x01
REFUSED = 0x02

STATUS_ADDRESS = 0x01
RELEASES = ("1.0", "1.1")


def answer_position(kind):
    return 2 if kind == COMMIT else 4


@dataclass
class Action:
    """A write or commit that reaches the core."""
    node: int
    packet: int
    kind: str
    address: int
    data: int

    def __str__(self):
        if self.kind == "commit":
            return f"node {self.node} commit class {self.address >> 1} half {self.address & 1} (packet {self.packet})"
        return f"node {self.node} write 0x{self.address:02x} = 0x{self.data:04x} (packet {self.packet})"


@dataclass
class RingNode:
    """One block's ring node, one call of step() per ring cycle.

    accept is False while the block refuses every write and commit (a handshake still outstanding as
    seen by the caller, or the core in reset). commit_ready is the synchronised COMMIT_READY, and status
    the low byte a read of STATUS returns. busy_cycles, when set, refuses writes and commits for that
    many cycles after each one performed, as a stand-in for the handshake, whose length the ring does
    not fix.
    """
    index: int = 0
    release: str = "1.1"
    accept: bool = True
    commit_ready: bool = True
    status: int = 0x05
    busy_cycles: int = 0
    actions: list = field(default_factory=list)

    def __post_init__(self):
        if self.release not in RELEASES:
            raise ValueError(f"unknown release {self.release}")
        self.previous_valid = False
        self.position = 0
        self.packet = -1
        self.addressed = False
        self.kind = READ
        self.address = 0
        self.data = 0
        self.waiting = None
        self.busy = 0

    def can_take(self, kind):
        if not self.accept or self.busy > 0:
            return False
        return kind != COMMIT or self.commit_ready

    def perform(self, action):
        self.actions.append(action)
        self.busy = self.busy_cycles

    def step(self, byte):
        """Take the byte sampled at this edge (None when idle) and return the byte sent on in the next cycle."""
        if self.busy > 0:
            self.busy -= 1

        # Release 1.0 drops a request when the packet goes on past its answer byte
        if self.waiting is not None:
            if byte is None:
                self.perform(self.waiting)
            self.waiting = None

        if byte is None:
            self.previous_valid = False
            return None

        if self.previous_valid:
            self.position += 1
        else:
            self.position = 0
            self.packet += 1
        self.previous_valid = True
        position = self.position

        if position == 0:
            self.addressed = byte == 0
            return (byte - 1) & 0xFF
        if position == 1:
            self.kind = byte >> 6
            self.address = byte & 0x3F
            return byte
        if not self.addressed or self.kind == RESERVED:
            return byte

        last = answer_position(self.kind)
        if position > last:
            return byte
        if position < last:
            if self.kind == READ:
                if position == 2:
                    return 0x00
                return self.status & 0xFF if self.address == STATUS_ADDRESS else 0x00
            self.data = ((self.data << 8) | byte) & 0xFFFF
            return byte

        # Answer byte
        if self.kind == READ:
            return ACCEPTED
        if not self.can_take(self.kind):
            return REFUSED
        if self.kind == COMMIT:
            action = Action(self.index, self.packet, "commit", self.address & 0x3F, 0)
        else:
            action = Action(self.index, self.packet, "write", self.address, self.data)
        if self.release == "1.1":
            self.perform(action)
        else:
            self.waiting = action
        return ACCEPTED


@dataclass
class RingResult:
    returned: list
    actions: list

    def packets(self):
        return split_packets(self.returned)


class Ring:
    """Nodes 0 to N-1 in a chain from the master back to the master, one cycle of latency each."""

    def __init__(self, count, release="1.1", **node_settings):
        self.nodes = [RingNode(index=i, release=release, **node_settings) for i in range(count)]

    def run(self, stream, settle=4):
        """Run a byte stream, one entry per ring cycle (None for idle), and return what reaches the master."""
        cycles = list(stream) + [None] * (len(self.nodes) + settle)
        for node in self.nodes:
            cycles = [None] + [node.step(byte) for byte in cycles[:-1]]
        actions = sorted((a for node in self.nodes for a in node.actions), key=lambda a: (a.packet, a.node))
        return RingResult(cycles, actions)


def join_packets(packets, gap=1):
    """Lay packets out on the ring with gap idle cycles between them (0 runs them together)."""
    stream = []
    for i, packet in enumerate(packets):
        if i > 0:
            stream.extend([None] * gap)
        stream.extend(packet)
    return stream


def split_packets(stream):
    packets = []
    current = []
    for byte in list(stream) + [None]:
        if byte is None:
            if current:
                packets.append(current)
            current = []
        else:
            current.append(byte)
    return packets


def read_packet(node_id, address):
    return [node_id, (READ << 6) | address, 0x00, 0x00, 0x00]


def write_packet(node_id, address, data):
    return [node_id, (WRITE << 6) | address, (data >> 8) & 0xFF, data & 0xFF, 0x00]


def commit_packet(node_id, class_index, half):
    return [node_id, (COMMIT << 6) | (class_index << 1) | half, 0x00]


def node_reply(packet, position=0, release="1.1", accept=True, commit_ready=True, status=0x05):
    """One packet through a ring whose node at the given position is the one modelled, and the nodes
    ahead of it pass the packet on. Returns the bytes that leave that node and its actions."""
    stream = [((packet[0] - position) & 0xFF)] + list(packet[1:])
    node = RingNode(index=position, release=release, accept=accept, commit_ready=commit_ready, status=status)
    returned = [node.step(byte) for byte in stream + [None, None]]
    return [b for b in returned if b is not None], node.actions
