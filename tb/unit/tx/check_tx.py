#!/usr/bin/env python3
import sys
import zlib

BYTE_PS = 8000
HEADER_END = 8 + 14 + 20 + 8
SLOT = 32
PARTITION = 1

# crossing of an epoch change to the slot decision: one core cycle to the
# shadow, two transmit cycles of synchronizer and one to capture
EPOCH_VISIBLE_PS = 11429 + 3 * BYTE_PS
# a slot loaded at edge L shows byte 0 on the pins after edge L + 2
LOAD_TO_PIN_PS = 2 * BYTE_PS
# an epoch change inside a frame shows as a status delta within one slot
STATUS_BOUND_PS = EPOCH_VISIBLE_PS + SLOT * BYTE_PS + LOAD_TO_PIN_PS
# epoch change to the last bit of the status delta, from the specification
STATUS_END_LIMIT_PS = 1100000
# the transmit side leaves its clear 3 transmit cycles after the core reset,
# seen 2 core cycles later
CORE_READY_LIMIT = 6
# push accepted to the last byte of the delta at the pins on an idle port
IDLE_LATENCY_BOUND_PS = 726000


def default_header():
    return {
        "src_mac": 0x024B4F421000 | (PARTITION << 8),
        "dst_mac": 0x024B4F422000 | (PARTITION << 8),
        "src_ip": (10 << 24) | (1 << 16) | (PARTITION << 8) | 1,
        "dst_ip": (10 << 24) | (1 << 16) | (PARTITION << 8) | 2,
        "src_port": 31000 + PARTITION,
        "dst_port": 31000 + PARTITION,
    }


def apply_write(header, addr, data):
    if addr == 0:
        header["src_mac"] = (header["src_mac"] & 0xFFFFFFFF) | ((data & 0xFFFF) << 32)
    elif addr == 1:
        header["src_mac"] = (header["src_mac"] & 0xFFFF00000000) | data
    elif addr == 2:
        header["dst_mac"] = (header["dst_mac"] & 0xFFFFFFFF) | ((data & 0xFFFF) << 32)
    elif addr == 3:
        header["dst_mac"] = (header["dst_mac"] & 0xFFFF00000000) | data
    elif addr == 4:
        header["src_ip"] = data
    elif addr == 5:
        header["dst_ip"] = data
    elif addr == 6:
        header["src_port"] = data >> 16
        header["dst_port"] = data & 0xFFFF


def register_values(header):
    return {
        0: header["src_mac"] >> 32, 1: header["src_mac"] & 0xFFFFFFFF,
        2: header["dst_mac"] >> 32, 3: header["dst_mac"] & 0xFFFFFFFF,
        4: header["src_ip"], 5: header["dst_ip"],
        6: (header["src_port"] << 16) | header["dst_port"],
    }


PUSH_FIELDS = (("series", 16), ("seq", 32), ("op", 3), ("side", 1), ("level", 2), ("stale", 1),
               ("crossed", 1), ("locked", 1), ("price", 32), ("qty", 32), ("arrival", 32), ("age", 16),
               ("epoch", 16))


def unpack_push(value):
    result = {}
    shift = sum(width for _, width in PUSH_FIELDS)
    for name, width in PUSH_FIELDS:
        shift -= width
        result[name] = (value >> shift) & ((1 << width) - 1)
    return result


def parse_delta(data):
    flags = data[7]
    return {
        "series": int.from_bytes(data[0:2], "big"),
        "seq": int.from_bytes(data[2:6], "big"),
        "op": data[6],
        "side": flags & 1,
        "level": (flags >> 1) & 3,
        "stale": (flags >> 3) & 1,
        "crossed": (flags >> 4) & 1,
        "locked": (flags >> 5) & 1,
        "upper_flags": flags >> 6,
        "price": int.from_bytes(data[8:12], "big"),
        "qty": int.from_bytes(data[12:16], "big"),
        "arrival": int.from_bytes(data[16:20], "big"),
        "departure": int.from_bytes(data[20:24], "big"),
        "dseq": int.from_bytes(data[24:28], "big"),
        "age": int.from_bytes(data[28:30], "big"),
        "epoch": int.from_bytes(data[30:32], "big"),
    }


class Checker:
    def __init__(self):
        self.failures = []
        self.passed = 0
        self.notes = []

    def expect(self, condition, message):
        if condition:
            self.passed += 1
        else:
            self.failures.append(message)
        return condition


def ip_checksum_ok(header):
    total = sum(int.from_bytes(header[i:i + 2], "big") for i in range(0, 20, 2))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return total == 0xFFFF


def main(path):
    check = Checker()
    events = []
    done = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        kind = words[0]
        if kind == "done":
            done = int(words[2])
            continue
        if kind == "error":
            check.failures.append("testbench: " + " ".join(words[2:]))
            continue
        time = int(words[1])
        events.append((time, kind, words[2:]))
    check.expect(done is not None, "simulation did not reach its end")

    # segments between core resets
    core_edges = [(t, int(w[0])) for t, k, w in events if k == "core_rst"]
    tx_edges = [(t, int(w[0])) for t, k, w in events if k == "tx_rst"]
    core_rises = [t for t, v in core_edges if v == 1]
    core_falls = [t for t, v in core_edges if v == 0]

    def segment_of(time):
        index = -1
        for number, fall in enumerate(core_falls):
            if fall <= time:
                index = number
        return index

    def level_at(edges, time):
        level = 1
        for t, v in edges:
            if t <= time:
                level = v
        return level

    def reset_rise_near(edges, end_time):
        return any(v == 1 and end_time - 4 * BYTE_PS <= t <= end_time for t, v in edges)

    # header expectations by time
    header_changes = []
    header = default_header()
    for t, kind, words in events:
        if kind == "core_rst" and words[0] == "1":
            header = default_header()
            header_changes.append((t, dict(header)))
        elif kind == "write":
            apply_write(header, int(words[0]), int(words[1], 16))
            header_changes.append((t, dict(header)))

    def header_at(time):
        current = default_header()
        for t, value in header_changes:
            if t <= time:
                current = value
        return current

    # frames
    frames = []
    for t, kind, words in events:
        if kind != "frame":
            continue
        start = t
        t0 = int(words[0])
        data = bytes.fromhex(words[1]) if len(words) > 1 else b""
        frame = {"start": start, "t0": t0, "data": data, "end": start + len(data) * BYTE_PS,
                 "segment": segment_of(start)}
        body = data[8:]
        good = (len(data) >= 8 + 14 + 20 + 8 + SLOT + 4 and data[:8] == bytes([0x55] * 7 + [0xD5])
                and zlib.crc32(body[:-4]).to_bytes(4, "little") == body[-4:])
        frame["good"] = good
        if len(data) >= 8 + 14 + 20 + 8:
            frame["slots_declared"] = (int.from_bytes(data[8 + 14 + 24:8 + 14 + 26], "big") - 8) // SLOT
        slots = []
        index = 0
        while HEADER_END + (index + 1) * SLOT <= len(data) - (4 if good else 0):
            offset = HEADER_END + index * SLOT
            delta = parse_delta(data[offset:offset + SLOT])
            delta["pin_time"] = start + offset * BYTE_PS
            delta["slot"] = index
            slots.append(delta)
            index += 1
        frame["slots"] = slots
        frames.append(frame)
    frames.sort(key=lambda f: f["start"])
    check.expect(len(frames) > 20, f"only {len(frames)} frames seen")

    # format of every good frame
    for frame in frames:
        data = frame["data"]
        if not frame["good"]:
            cause = reset_rise_near(tx_edges, frame["end"]) or reset_rise_near(core_edges, frame["end"])
            check.expect(cause, f"frame at {frame['start']} failed its FCS with no reset to end it")
            continue
        body = data[8:-4]
        n = len(frame["slots"])
        hdr = header_at(frame["start"])
        check.expect(1 <= n <= 64 and len(body) == 42 + SLOT * n, f"frame at {frame['start']}: length {len(body)}")
        check.expect(int.from_bytes(body[0:6], "big") == hdr["dst_mac"], f"frame at {frame['start']}: destination MAC")
        check.expect(int.from_bytes(body[6:12], "big") == hdr["src_mac"], f"frame at {frame['start']}: source MAC")
        check.expect(body[12:14] == b"\x08\x00", f"frame at {frame['start']}: EtherType")
        ip = body[14:34]
        check.expect(ip[0] == 0x45 and ip[1] == 0 and ip[6:8] == b"\x40\x00" and ip[8] == 64 and ip[9] == 17,
                     f"frame at {frame['start']}: IPv4 fixed fields {ip[:10].hex()}")
        check.expect(int.from_bytes(ip[2:4], "big") == 28 + SLOT * n, f"frame at {frame['start']}: IPv4 length")
        check.expect(ip_checksum_ok(ip), f"frame at {frame['start']}: IPv4 header checksum")
        check.expect(int.from_bytes(ip[12:16], "big") == hdr["src_ip"] and
                     int.from_bytes(ip[16:20], "big") == hdr["dst_ip"], f"frame at {frame['start']}: addresses")
        udp = body[34:42]
        check.expect(int.from_bytes(udp[0:2], "big") == hdr["src_port"] and
                     int.from_bytes(udp[2:4], "big") == hdr["dst_port"], f"frame at {frame['start']}: ports")
        check.expect(int.from_bytes(udp[4:6], "big") == 8 + SLOT * n and udp[6:8] == b"\x00\x00",
                     f"frame at {frame['start']}: UDP length or checksum")
        frame["ident"] = int.from_bytes(ip[4:6], "big")
        for delta in frame["slots"]:
            check.expect(delta["departure"] == (frame["t0"] + HEADER_END + SLOT * delta["slot"]) & 0xFFFFFFFF,
                         f"frame at {frame['start']} slot {delta['slot']}: departure {delta['departure']} "
                         f"against {frame['t0'] + HEADER_END + SLOT * delta['slot']}")
            check.expect(delta["upper_flags"] == 0, f"frame at {frame['start']} slot {delta['slot']}: reserved bits")

    # gaps between frames at the pins
    for before, after in zip(frames, frames[1:]):
        gap = (after["start"] - before["end"]) // BYTE_PS
        check.expect(gap >= 12, f"gap of {gap} bytes before the frame at {after['start']}")

    # per segment: stream order, numbers, statuses, stale flags, resends
    pushes = [(t, unpack_push(int(w[0], 16))) for t, k, w in events if k == "push"]
    epoch_events = [(t, int(w[0])) for t, k, w in events if k == "epoch"]
    segments = sorted({f["segment"] for f in frames} | {segment_of(t) for t, _ in pushes})
    total_segments = len(core_falls)
    for segment in segments:
        if segment < 0:
            check.expect(False, "a frame or push before the first core reset ended")
            continue
        seg_pushes = [p for t, p in pushes if segment_of(t) == segment]
        good = [f for f in frames if f["segment"] == segment and f["good"]]
        bad = [f for f in frames if f["segment"] == segment and not f["good"]]
        stream = [d for f in good for d in f["slots"]]
        check.expect(len(stream) > 0, f"segment {segment}: nothing sent")
        if not stream:
            continue
        first = stream[0]
        check.expect(first["op"] == 7 and first["level"] == 1 and first["epoch"] == 0,
                     f"segment {segment}: first delta is not a core reset status: {first}")
        check.expect(sum(1 for d in stream if d["op"] == 7 and d["level"] == 1) == 1,
                     f"segment {segment}: core reset status count")
        changes = sum(1 for t, _ in epoch_events if segment_of(t) == segment)
        statuses = sum(1 for d in stream if d["op"] == 7)
        check.expect(statuses <= 1 + changes, f"segment {segment}: {statuses} status deltas for {changes} "
                     f"epoch changes")
        for number, frame in enumerate(good):
            check.expect(frame["ident"] == number & 0xFFFF, f"segment {segment}: identification {frame['ident']} "
                         f"of frame {number}")
        for number, delta in enumerate(stream):
            if not check.expect(delta["dseq"] == number, f"segment {segment}: delta sequence {delta['dseq']} "
                                f"at position {number}"):
                break
        queued = [d for d in stream if d["op"] != 7]
        last_segment = segment == total_segments - 1
        if last_segment:
            check.expect(len(queued) == len(seg_pushes), f"segment {segment}: {len(queued)} deltas sent "
                         f"for {len(seg_pushes)} pushed")
        else:
            check.expect(len(queued) <= len(seg_pushes), f"segment {segment}: more deltas than pushes")
        stream_epoch = None
        for delta, push in zip(queued, seg_pushes):
            same = all(delta[name] == push[name] for name in
                       ("series", "seq", "op", "side", "level", "crossed", "locked", "price", "qty", "arrival",
                        "age", "epoch"))
            check.expect(same, f"segment {segment}: delta seq {delta['seq']} does not match push seq {push['seq']}")
        for delta in stream:
            if delta["op"] == 7:
                check.expect(delta["series"] == 0xFFFF and delta["seq"] == 0 and delta["stale"] == 1 and
                             delta["side"] == 0 and delta["price"] == 0 and delta["qty"] == 0 and
                             delta["arrival"] == 0 and delta["crossed"] == 0 and delta["locked"] == 0 and
                             delta["age"] == 0, f"segment {segment}: status fields {delta}")
                stream_epoch = delta["epoch"]
                continue
            push = next((p for p in seg_pushes if p["seq"] == delta["seq"]), None)
            if push is None:
                continue
            expected = 1 if (push["stale"] or push["epoch"] != stream_epoch) else 0
            check.expect(delta["stale"] == expected, f"segment {segment}: delta seq {delta['seq']} stale "
                         f"{delta['stale']}, built stale {push['stale']} epoch {push['epoch']}, "
                         f"stream epoch {stream_epoch}")
        # resends keep their numbers
        by_seq = {d["seq"]: d for d in queued}
        resent = 0
        for frame in bad:
            for delta in frame["slots"]:
                if delta["op"] == 7:
                    continue
                copy = by_seq.get(delta["seq"])
                if copy is None:
                    check.expect(not last_segment, f"segment {segment}: delta seq {delta['seq']} of an aborted "
                                 f"frame was never sent")
                    continue
                check.expect(copy["dseq"] == delta["dseq"], f"segment {segment}: delta seq {delta['seq']} resent "
                             f"as {copy['dseq']}, first sent as {delta['dseq']}")
                check.expect(all(copy[name] == delta[name] for name in ("crossed", "locked", "age")),
                             f"segment {segment}: delta seq {delta['seq']} resent with other flags or age")
                resent += 1
        check.notes.append(f"segment {segment}: {len(good)} good frames, {len(bad)} cut frames, "
                           f"{len(queued)} deltas, {resent} deltas seen again after a cut")

    # status deltas after epoch changes
    worst_end = 0
    for time, value in epoch_events:
        segment = segment_of(time)
        if core_rises and any(abs(time - rise) < 400000 for rise in core_rises):
            continue
        stream = [d for f in frames if f["good"] and f["segment"] == segment for d in f["slots"]]
        after = [d for d in stream if d["pin_time"] > time]
        status = next((d for d in after if d["op"] == 7), None)
        if not check.expect(status is not None, f"epoch {value} at {time}: no status delta followed"):
            continue
        late = [d for d in after if d["op"] != 7 and time + EPOCH_VISIBLE_PS + LOAD_TO_PIN_PS < d["pin_time"]
                < status["pin_time"]]
        check.expect(not late, f"epoch {value} at {time}: {len(late)} deltas were loaded ahead of the status")
        # a transmit reset aborts the frame that carries the status delta, so the bound stops there
        if level_at(tx_edges, time) == 1 or any(v == 1 and time < t < status["pin_time"] for t, v in tx_edges):
            check.notes.append(f"epoch {value}: status {(status['pin_time'] - time) / 1000:.1f} ns after the "
                               f"change, behind a transmit reset")
            continue
        frame = next(f for f in frames if f["start"] <= time < f["end"] + 12 * BYTE_PS) if any(
            f["start"] <= time < f["end"] + 12 * BYTE_PS for f in frames) else None
        mid_frame = frame is not None and frame["good"] and any(
            d["pin_time"] > time + EPOCH_VISIBLE_PS + LOAD_TO_PIN_PS for d in frame["slots"])
        delay = status["pin_time"] - time
        end = delay + SLOT * BYTE_PS
        worst_end = max(worst_end, end)
        check.expect(end <= STATUS_END_LIMIT_PS, f"epoch {value} at {time}: status ends {end} ps later")
        if mid_frame:
            check.expect(delay <= STATUS_BOUND_PS, f"epoch {value} at {time}: status after {delay} ps")
            check.notes.append(f"epoch {value}: status at the pins {delay / 1000:.1f} ns after the change, "
                               f"bound {STATUS_BOUND_PS / 1000:.1f} ns")
        else:
            check.notes.append(f"epoch {value}: status {delay / 1000:.1f} ns after the change, next frame")
    check.notes.append(f"epoch change to the last byte of its status delta: at most {worst_end / 1000:.1f} ns, "
                       f"limit {STATUS_END_LIMIT_PS / 1000:.0f} ns")
    final_epoch = epoch_events[-1][1] if epoch_events else 0
    last_status = [d for f in frames if f["good"] for d in f["slots"] if d["op"] == 7][-1]
    check.expect(last_status["epoch"] == final_epoch, f"last status epoch {last_status['epoch']}, "
                 f"core epoch {final_epoch}")

    # deltas waiting at the end of a core reset are taken once the transmit side is out of its clear
    waits = [int(w[0]) for t, k, w in events if k == "core_ready"]
    check.expect(any(t > 0 for t, k, w in events if k == "core_ready"), "no delta waited through a core reset")
    for cycles in waits:
        check.expect(cycles <= CORE_READY_LIMIT, f"first delta taken {cycles} core cycles after a core reset")
    if waits:
        check.notes.append(f"core reset: first waiting delta taken {max(waits)} core cycles after the reset")

    # marks
    marks = {}
    for t, kind, words in events:
        if kind == "mark":
            marks[words[0]] = t

    preload = [f for f in frames if f["good"] and f["start"] > marks.get("preload", 0)][:3]
    check.expect([len(f["slots"]) for f in preload] == [64, 64, 22],
                 f"preload frames carry {[len(f['slots']) for f in preload]} slots")

    single = next(f for f in frames if f["good"] and f["start"] > marks["single"])
    push_time = next(t for t, p in pushes if t > marks["single"])
    latency = single["start"] + (HEADER_END + SLOT) * BYTE_PS - push_time
    check.expect(latency <= IDLE_LATENCY_BOUND_PS, f"idle port latency {latency} ps")
    check.notes.append(f"idle port: push to last delta byte at the pins {latency / 1000:.1f} ns")

    window = [f for f in frames if marks["fullrate"] < f["start"] < marks["fullrate_end"]]
    full_pairs = 0
    for before, after in zip(window, window[1:]):
        if len(before["slots"]) == 64 and len(after["slots"]) == 64:
            gap = (after["start"] - before["end"]) // BYTE_PS
            check.expect(gap == 12, f"full rate: gap of {gap} bytes between full frames")
            full_pairs += 1
    check.expect(full_pairs >= 8, f"full rate: only {full_pairs} back-to-back full frames")
    run = [f for f in window if len(f["slots"]) == 64]
    if len(run) >= 2:
        rate = 64 * (len(run) - 1) / ((run[-1]["start"] - run[0]["start"]) * 1e-12) / 1e6
        check.notes.append(f"full rate: {full_pairs} back-to-back full frames, {rate:.3f} M deltas/s")

    # registers
    for t, kind, words in events:
        if kind != "reg":
            continue
        addr = int(words[0])
        value = int(words[1], 16)
        segment = segment_of(t)
        hdr = register_values(header_at(t))
        done_frames = [f for f in frames if f["segment"] == segment and f["good"] and f["end"] < t]
        cut_frames = [f for f in frames if f["segment"] == segment and not f["good"] and f["end"] < t]
        seg_pushes = [(pt, p) for pt, p in pushes if segment_of(pt) == segment]
        sent = sum(len(f["slots"]) for f in done_frames)
        statuses = sum(1 for f in done_frames for d in f["slots"] if d["op"] == 7)
        occupancy = sum(1 for pt, _ in seg_pushes if pt < t) - (sent - statuses)
        if addr in hdr:
            expected = hdr[addr]
        elif addr == 7:
            expected = occupancy | (level_at(tx_edges, t) << 9)
        elif addr == 8:
            expected = len(done_frames)
        elif addr in (9, 13):
            expected = sent
        elif addr == 10:
            expected = statuses
        elif addr == 12:
            expected = len(cut_frames)
        elif addr == 11:
            low = high = 0
            for pt, _ in seg_pushes:
                if pt >= t:
                    break
                count = sum(1 for qt, _ in seg_pushes if qt <= pt)

                def freed(limit):
                    return sum(len(f["slots"]) - sum(1 for d in f["slots"] if d["op"] == 7)
                               for f in frames if f["segment"] == segment and f["good"] and f["end"] <= limit)
                low = max(low, count - freed(pt + 20000))
                high = max(high, count - freed(pt - 60000))
            check.expect(low <= value <= high, f"register {addr} at {t}: {value}, expected {low} to {high}")
            continue
        else:
            expected = 0
        check.expect(value == expected, f"register {addr} at {t}: {value:#x}, expected {expected:#x}")

    for note in check.notes:
        print(note)
    for failure in check.failures[:40]:
        print("FAIL", failure)
    if len(check.failures) > 40:
        print(f"... {len(check.failures) - 40} more failures")
    print(f"{check.passed} passed, {len(check.failures)} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
