#!/usr/bin/env python3
# Ring model check against the packet length cases

import argparse
import pathlib
import sys
from dataclasses import astuple

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "model"))

import ring_model as rm  # noqa: E402

W = rm.write_packet
C = rm.commit_packet
R = rm.read_packet


def write(node, packet, address, data):
    return (node, packet, "write", address, data)


def commit(node, packet, class_index, half):
    return (node, packet, "commit", (class_index << 1) | half, 0)


# Each case: name, nodes, packets, gap, node settings, packets returned to the master, then the
# actions from release 1.1 and in release 1.0. The returned bytes are the same in both releases.
CASES = [
    # Exact lengths
    ("read_status", 1, [R(0, 0x01)], 1, {},
     [[0xFF, 0x01, 0x00, 0x05, 0x01]], [], []),
    ("read_other_address", 1, [R(0, 0x02)], 1, {},
     [[0xFF, 0x02, 0x00, 0x00, 0x01]], [], []),
    ("write_accepted", 1, [W(0, 0x00, 0x0001)], 1, {},
     [[0xFF, 0x40, 0x00, 0x01, 0x01]], [write(0, 0, 0x00, 0x0001)], [write(0, 0, 0x00, 0x0001)]),
    ("write_refused", 1, [W(0, 0x00, 0x0001)], 1, {"accept": False},
     [[0xFF, 0x40, 0x00, 0x01, 0x02]], [], []),
    ("commit_accepted", 1, [C(0, 7, 1)], 1, {},
     [[0xFF, 0x8F, 0x01]], [commit(0, 0, 7, 1)], [commit(0, 0, 7, 1)]),
    ("commit_not_ready", 1, [C(0, 7, 1)], 1, {"commit_ready": False},
     [[0xFF, 0x8F, 0x02]], [], []),

    # Long packets at the addressed block
    ("long_read", 1, [R(0, 0x01) + [0xA5, 0x5A]], 1, {},
     [[0xFF, 0x01, 0x00, 0x05, 0x01, 0xA5, 0x5A]], [], []),
    ("long_write_control", 1, [W(0, 0x00, 0x0000) + [0x00]], 1, {},
     [[0xFF, 0x40, 0x00, 0x00, 0x01, 0x00]], [write(0, 0, 0x00, 0x0000)], []),
    ("long_write_stage", 1, [W(0, 0x13, 0xBEEF) + [0x41, 0x13, 0x00]], 1, {},
     [[0xFF, 0x53, 0xBE, 0xEF, 0x01, 0x41, 0x13, 0x00]], [write(0, 0, 0x13, 0xBEEF)], []),
    ("long_write_frame_symbols", 1, [W(0, 0x02, 0x0123) + [0x7E]], 1, {},
     [[0xFF, 0x42, 0x01, 0x23, 0x01, 0x7E]], [write(0, 0, 0x02, 0x0123)], []),
    ("long_write_refused", 1, [W(0, 0x00, 0x0000) + [0x00, 0x00]], 1, {"accept": False},
     [[0xFF, 0x40, 0x00, 0x00, 0x02, 0x00, 0x00]], [], []),
    ("long_commit", 1, [C(0, 30, 0) + [0x00]], 1, {},
     [[0xFF, 0xBC, 0x01, 0x00]], [commit(0, 0, 30, 0)], []),
    ("long_commit_refused", 1, [C(0, 30, 0) + [0x00, 0x11]], 1, {"commit_ready": False},
     [[0xFF, 0xBC, 0x02, 0x00, 0x11]], [], []),

    # Packets with no idle cycle between them
    ("back_to_back_write_write", 1, [W(0, 0x02, 0x0040), W(0, 0x02, 0x0080)], 0, {},
     [[0xFF, 0x42, 0x00, 0x40, 0x01, 0x00, 0x42, 0x00, 0x80, 0x00]], [write(0, 0, 0x02, 0x0040)], []),
    ("back_to_back_write_commit", 1, [W(0, 0x1F, 0x8000), C(0, 3, 1)], 0, {},
     [[0xFF, 0x5F, 0x80, 0x00, 0x01, 0x00, 0x87, 0x00]], [write(0, 0, 0x1F, 0x8000)], []),
    ("back_to_back_commit_write", 1, [C(0, 3, 0), W(0, 0x00, 0x0001)], 0, {},
     [[0xFF, 0x86, 0x01, 0x00, 0x40, 0x00, 0x01, 0x00]], [commit(0, 0, 3, 0)], []),
    ("back_to_back_other_id", 1, [W(0, 0x00, 0x0001), W(1, 0x00, 0x0000)], 0, {},
     [[0xFF, 0x40, 0x00, 0x01, 0x01, 0x01, 0x40, 0x00, 0x00, 0x00]], [write(0, 0, 0x00, 0x0001)], []),
    ("back_to_back_refused", 1, [W(0, 0x00, 0x0001), W(0, 0x00, 0x0000)], 0, {"accept": False},
     [[0xFF, 0x40, 0x00, 0x01, 0x02, 0x00, 0x40, 0x00, 0x00, 0x00]], [], []),
    ("gap_write_write", 1, [W(0, 0x02, 0x0040), W(0, 0x02, 0x0080)], 1, {},
     [[0xFF, 0x42, 0x00, 0x40, 0x01], [0xFF, 0x42, 0x00, 0x80, 0x01]],
     [write(0, 0, 0x02, 0x0040), write(0, 1, 0x02, 0x0080)],
     [write(0, 0, 0x02, 0x0040), write(0, 1, 0x02, 0x0080)]),
    ("gap_write_in_handshake", 1, [W(0, 0x02, 0x0040), W(0, 0x02, 0x0080)], 1, {"busy_cycles": 8},
     [[0xFF, 0x42, 0x00, 0x40, 0x01], [0xFF, 0x42, 0x00, 0x80, 0x02]],
     [write(0, 0, 0x02, 0x0040)], [write(0, 0, 0x02, 0x0040)]),

    # Reserved type
    ("reserved_exact", 1, [[0x00, 0xC0, 0x00, 0x00, 0x00]], 1, {},
     [[0xFF, 0xC0, 0x00, 0x00, 0x00]], [], []),
    ("reserved_short", 1, [[0x00, 0xC1]], 1, {},
     [[0xFF, 0xC1]], [], []),
    ("reserved_long", 1, [[0x00, 0xFF, 0x12, 0x34, 0x00, 0x56, 0x78]], 1, {},
     [[0xFF, 0xFF, 0x12, 0x34, 0x00, 0x56, 0x78]], [], []),

    # Short packets
    ("short_read_2", 1, [R(0, 0x01)[:2]], 1, {}, [[0xFF, 0x01]], [], []),
    ("short_read_3", 1, [R(0, 0x01)[:3]], 1, {}, [[0xFF, 0x01, 0x00]], [], []),
    ("short_read_4", 1, [R(0, 0x01)[:4]], 1, {}, [[0xFF, 0x01, 0x00, 0x05]], [], []),
    ("short_write_2", 1, [W(0, 0x00, 0x0000)[:2]], 1, {}, [[0xFF, 0x40]], [], []),
    ("short_write_3", 1, [W(0, 0x02, 0x1234)[:3]], 1, {}, [[0xFF, 0x42, 0x12]], [], []),
    ("short_write_4", 1, [W(0, 0x02, 0x1234)[:4]], 1, {}, [[0xFF, 0x42, 0x12, 0x34]], [], []),
    ("short_commit_2", 1, [C(0, 5, 1)[:2]], 1, {}, [[0xFF, 0x8B]], [], []),
    ("byte_0_alone", 1, [[0x00]], 1, {}, [[0xFF]], [], []),
    ("byte_0_alone_other_id", 1, [[0x02]], 1, {}, [[0x01]], [], []),

    # Another block's packets
    ("other_id_write", 1, [W(1, 0x00, 0x0000)], 1, {},
     [[0x00, 0x40, 0x00, 0x00, 0x00]], [], []),
    ("other_id_long", 1, [W(2, 0x02, 0x0005) + [0x9C, 0x00, 0x31]], 1, {},
     [[0x01, 0x42, 0x00, 0x05, 0x00, 0x9C, 0x00, 0x31]], [], []),
    ("other_id_long_commit", 1, [C(3, 1, 1) + [0x00]], 1, {},
     [[0x02, 0x83, 0x00, 0x00]], [], []),

    # A ring of four blocks
    ("ring4_write_id2", 4, [W(2, 0x02, 0x0100)], 1, {},
     [[0xFE, 0x42, 0x01, 0x00, 0x01]], [write(2, 0, 0x02, 0x0100)], [write(2, 0, 0x02, 0x0100)]),
    ("ring4_read_id3", 4, [R(3, 0x01)], 1, {},
     [[0xFF, 0x01, 0x00, 0x05, 0x01]], [], []),
    ("ring4_no_block", 4, [W(5, 0x00, 0x0000)], 1, {},
     [[0x01, 0x40, 0x00, 0x00, 0x00]], [], []),
    ("ring4_long_commit_id1", 4, [C(1, 9, 0) + [0x00, 0x00]], 1, {},
     [[0xFD, 0x92, 0x01, 0x00, 0x00]], [commit(1, 0, 9, 0)], []),
    ("ring4_back_to_back", 4, [W(1, 0x00, 0x0000), W(2, 0x00, 0x0000), C(0, 2, 0)], 0, {},
     [[0xFD, 0x40, 0x00, 0x00, 0x01, 0x02, 0x40, 0x00, 0x00, 0x00, 0x00, 0x84, 0x00]],
     [write(1, 0, 0x00, 0x0000)], []),
    ("ring4_two_blocks", 4, [W(1, 0x02, 0x0010), W(3, 0x02, 0x0020) + [0x00]], 1, {},
     [[0xFD, 0x42, 0x00, 0x10, 0x01], [0xFF, 0x42, 0x00, 0x20, 0x01, 0x00]],
     [write(1, 0, 0x02, 0x0010), write(3, 1, 0x02, 0x0020)], [write(1, 0, 0x02, 0x0010)]),
]


# One node seen alone: name, packet as sent, node position, accept, bytes leaving the node, acted on
NODE_CASES = [
    ("node_write_position_2", W(2, 0x02, 0x0100) + [0x00], 2, True, [0xFF, 0x42, 0x01, 0x00, 0x01, 0x00], True),
    ("node_write_refused", W(2, 0x02, 0x0100), 2, False, [0xFF, 0x42, 0x01, 0x00, 0x02], False),
    ("node_write_passing", W(3, 0x02, 0x0100), 2, True, [0x00, 0x42, 0x01, 0x00, 0x00], False),
]


def describe(actions):
    return ", ".join(str(rm.Action(*a)) for a in actions) or "nothing"


def run_case(case, release, model_release):
    name, nodes, packets, gap, settings, returned, actions_11, actions_10 = case
    expected_actions = actions_11 if release == "1.1" else actions_10
    ring = rm.Ring(nodes, release=model_release, **settings)
    result = ring.run(rm.join_packets(packets, gap))
    got_packets = result.packets()
    got_actions = [(a.node, a.packet, a.kind, a.address, a.data) for a in result.actions]

    # Every byte comes back one cycle per node after it was sent
    sent = rm.join_packets(packets, gap)
    valid_in = [b is not None for b in sent]
    valid_out = [b is not None for b in result.returned[nodes:nodes + len(sent)]]
    problems = []
    if valid_in != valid_out:
        problems.append("timing of the returned bytes")
    if got_packets != returned:
        problems.append("returned " + " | ".join(" ".join(f"{b:02x}" for b in p) for p in got_packets)
                        + ", expected " + " | ".join(" ".join(f"{b:02x}" for b in p) for p in returned))
    if got_actions != expected_actions:
        problems.append(f"acted on {describe(got_actions)}, expected {describe(expected_actions)}")
    return problems, got_actions


def main():
    parser = argparse.ArgumentParser(description="Check the ring model against the packet length cases")
    parser.add_argument("--model-release", choices=rm.RELEASES,
                        help="run every expectation against this release of the model, to see the check fail")
    parser.add_argument("--flip", metavar="CASE",
                        help="expect the first byte returned in this case one higher, to see the check fail")
    args = parser.parse_args()

    names = [case[0] for case in CASES]
    if args.flip and args.flip not in names:
        parser.error(f"no case {args.flip}")

    failed = 0
    total = 0
    for case in CASES:
        if case[0] == args.flip:
            returned = [list(p) for p in case[5]]
            returned[0][0] = (returned[0][0] + 1) & 0xFF
            case = case[:5] + (returned,) + case[6:]
        for release in rm.RELEASES:
            total += 1
            problems, actions = run_case(case, release, args.model_release or release)
            if problems:
                failed += 1
                print(f"ring-model: {case[0]} ({release}): FAIL, " + "; ".join(problems))
            else:
                print(f"ring-model: {case[0]} ({release}): pass, acted on {describe(actions)}")

    for name, packet, position, accept, returned, acted in NODE_CASES:
        total += 1
        got, actions = rm.node_reply(packet, position, release=args.model_release or "1.1", accept=accept)
        if got != returned or bool(actions) != acted:
            failed += 1
            print(f"ring-model: {name} (1.1): FAIL, returned {' '.join(f'{b:02x}' for b in got)}, "
                  f"acted on {'something' if actions else 'nothing'}")
        else:
            print(f"ring-model: {name} (1.1): pass, acted on {describe([astuple(a) for a in actions])}")

    print(f"ring-model: {total - failed} of {total} cases pass")
    if failed:
        print("RING-MODEL FAIL")
        return 1
    print("RING-MODEL PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
