import argparse
import os

import numpy as np

from . import acquisition, bbframe, cba_ref, merge, plframe

AMPLITUDE = 4096
LOCK_MARGIN = 1000
THRESHOLD_MARGIN = 1.04
FORWARD_LATENCY = 19
MERGE_TIMEOUT = 20000
GCS_MATYPE = 0x70


class LanePlan:
    def __init__(self, lead, codes, phase, frequency=0.0, noise=0.15, tail=150, gap_rate=0.0):
        self.lead = lead
        self.codes = codes
        self.phase = phase
        self.frequency = frequency
        self.noise = noise
        self.tail = tail
        self.gap_rate = gap_rate


class StreamPlan:
    def __init__(self, issy, dfl_range, specs=None, first_counter=0, corrupt=(), expect_gaps=False):
        self.issy = issy
        self.dfl_range = dfl_range
        self.specs = specs or {}
        self.first_counter = first_counter
        self.corrupt = corrupt
        self.expect_gaps = expect_gaps


# SYMBOLS

def build_lane(plan, rng):
    parts = [plframe.filler_symbols(plan.lead, rng)]
    starts = []
    position = plan.lead
    for code in plan.codes:
        starts.append(position)
        frame = plframe.frame_symbols(code, rng)
        parts.append(frame)
        position += len(frame)
    parts.append(plframe.filler_symbols(plan.tail, rng))
    symbols = np.concatenate(parts)
    i, q = plframe.channel(symbols, AMPLITUDE, rng, plan.phase, plan.frequency, plan.noise)

    # Idle cycles carry junk on sym_i and sym_q, which the lane must ignore.
    valid = []
    all_i = []
    all_q = []
    for n in range(len(i)):
        if plan.gap_rate and rng.random() < plan.gap_rate:
            idle = int(rng.integers(1, 5))
            valid += [False] * idle
            all_i += [int(v) for v in rng.integers(-32768, 32768, idle)]
            all_q += [int(v) for v in rng.integers(-32768, 32768, idle)]
        valid.append(True)
        all_i.append(int(i[n]))
        all_q.append(int(q[n]))
    return cba_ref.LaneSymbols(valid, all_i, all_q), starts


def choose_threshold(lanes, corr_terms, qshift):
    peak_low = None
    side_high = 0
    for symbols, starts in lanes:
        i, q = symbols.valid_symbols()
        values = acquisition.metric(acquisition.quantize(i, qshift), acquisition.quantize(q, qshift), corr_terms)
        ends = [start + 89 for start in starts]
        mask = np.ones(len(values), dtype=bool)
        mask[ends] = False
        low = int(values[ends].min())
        peak_low = low if peak_low is None else min(peak_low, low)
        side_high = max(side_high, int(values[mask].max()))
    threshold = (peak_low + side_high) // 200 * 100
    if not (peak_low > THRESHOLD_MARGIN * threshold and threshold > THRESHOLD_MARGIN * side_high):
        raise RuntimeError(f"no threshold margin: true peaks from {peak_low}, others up to {side_high}")
    return threshold, peak_low, side_high


# STREAMS

class StreamBuilder:
    def __init__(self, plan, rng):
        self.plan = plan
        self.rng = rng
        self.stream = bbframe.TransportStream(rng, plan.issy, plan.first_counter)
        for packet in plan.corrupt:
            self.stream.corrupt_crc_of(packet)
        self.position = int(rng.integers(1, self.stream.packet_bytes))
        self.history = []

    def _matype(self):
        return bbframe.MATYPE_TS | (bbframe.MATYPE_ISSYI if self.plan.issy else 0)

    def _upl(self):
        return bbframe.UPL_ISSY if self.plan.issy else bbframe.UPL_PLAIN

    def _length_to(self, target_end):
        return (target_end - self.position) * 8

    def _data_dfl(self, spec):
        low, high = self.plan.dfl_range
        if spec == "data" or spec == "bad_crc":
            return int(self.rng.integers(low // 8, high // 8 + 1)) * 8
        kind = spec[0]
        if kind == "dfl":
            return spec[1]
        size = self.stream.packet_bytes
        target = self.position + int(self.rng.integers(low // 8, high // 8 + 1)) + 3
        boundary = -(-target // size) * size
        if kind == "boundary":
            return self._length_to(boundary)
        if kind == "before":
            return self._length_to(boundary - spec[1])
        raise ValueError(spec)

    def _foreign_frame(self, matype, upl, dfl, padding):
        """A frame that carries none of the stream's bytes."""
        data = [int(v) for v in self.rng.integers(0, 256, -(-dfl // 8))]
        header = bbframe.build_header(matype, upl, dfl, 0)
        return bbframe.frame_words(header, data, padding, self.rng)

    def next_frame(self, spec):
        padding = int(self.rng.integers(0, 4))
        if isinstance(spec, tuple) and spec[0] == "late":
            info = {"kind": "late", "words": self.history[-spec[1]]["words"]}
        elif spec == "gcs":
            info = {"kind": spec, "words": self._foreign_frame(GCS_MATYPE, 0, 2400, padding)}
        elif spec == "bad_dfl":
            info = {"kind": spec, "words": self._foreign_frame(self._matype(), self._upl(), 2403, padding)}
        else:
            info = self._stream_frame(spec, padding)
        self.history.append(info)
        return info

    def _stream_frame(self, spec, padding):
        dfl = self._data_dfl(spec)
        count = dfl // 8
        syncd = self.stream.syncd(self.position, count)
        data = self.stream.take(self.position, count)
        header = bbframe.build_header(self._matype(), self._upl(), dfl, syncd)
        if spec == "bad_crc":
            header[9] ^= 0x01
        self.position += count
        kind = spec if isinstance(spec, str) else spec[0]
        return {"kind": kind, "syncd": syncd, "dfl": dfl,
                "words": bbframe.frame_words(header, data, padding, self.rng)}


def merge_timing(entries, lanes):
    """Longest wait of a bonded head with zero decoder latency, and the frames left for the time-out."""
    group = merge.BondedGroup(lanes)
    for lane in lanes:
        group.set_locked(lane, True)
    arrivals = sorted((entry["cycle"], entry["lane"], index) for index, entry in enumerate(entries)
                      if entry["frame"] is not None)
    head_since = {}
    longest = 0
    for cycle, lane, index in arrivals:
        frame = entries[index]["frame"]
        if not group.queues[lane]:
            head_since[id(frame)] = cycle
        group.push(lane, frame)
        while True:
            step = group.take()
            if step is None:
                break
            taken_lane, taken = step
            longest = max(longest, cycle - head_since.get(id(taken), cycle))
            if group.queues[taken_lane]:
                head_since[id(group.queues[taken_lane][0]["frame"])] = cycle
    return longest, sum(len(queue) for queue in group.queues.values())


# CASE

def build_case(name, seed, lane_plans, bond_mask, stream_plans, corr_terms, qshift=cba_ref.QSHIFT):
    rng = np.random.default_rng(seed)
    lanes = [build_lane(plan, rng) for plan in lane_plans]
    threshold, peak_low, side_high = choose_threshold(lanes, corr_terms, qshift)

    # Acquisition
    results = []
    for k, (symbols, starts) in enumerate(lanes):
        result = cba_ref.lane_acquire(symbols, threshold, corr_terms, qshift)
        codes = lane_plans[k].codes
        expected = [(start, code) for start, code in zip(starts[2:], codes[2:]) if plframe.is_forwardable(code)]
        if result.flags != [start + 89 for start in starts]:
            raise RuntimeError(f"{name} lane {k}: peak flags differ from the headers")
        if result.forwarded != expected or result.search_returns:
            raise RuntimeError(f"{name} lane {k}: forwarded frames differ from the plan")
        results.append(result)

    # Stream slots in the order of the first data symbol on dtx
    streams = merge.streams_of(bond_mask)
    slots = {}
    for stream, members in streams.items():
        entries = []
        for lane in members:
            symbols = lanes[lane][0]
            for start, code in results[lane].forwarded:
                cycle = int(symbols.cycle_of[start + 90]) + FORWARD_LATENCY
                entries.append({"lane": lane, "cycle": cycle, "code": code})
        entries.sort(key=lambda entry: (entry["cycle"], entry["lane"]))
        slots[stream] = entries

    for stream, group in streams.items():
        if len(group) == 1:
            continue
        lock_cycles = [int(lanes[lane][0].cycle_of[results[lane].lock_index]) for lane in group]
        first_sof = min(entry["cycle"] for entry in slots[stream])
        if max(lock_cycles) + LOCK_MARGIN > first_sof:
            raise RuntimeError(f"{name}: a bonded lane locks after the group's first frame")

    # Base-band frames
    builders = {}
    drx = {lane: [] for lane in range(4)}
    for stream, entries in slots.items():
        builder = StreamBuilder(stream_plans[stream], rng)
        builders[stream] = builder
        for index, entry in enumerate(entries):
            info = builder.next_frame(stream_plans[stream].specs.get(index, "data"))
            entry["info"] = info
            drx[entry["lane"]].append(info["words"])

    queues = {}
    rx_counts = {}
    for lane in range(4):
        queues[lane], rx_counts[lane] = cba_ref.lane_receive(drx[lane])
        if any(frame["words"] > bbframe.MAX_WORDS for frame in queues[lane]):
            raise RuntimeError(f"{name} lane {lane}: frame above {bbframe.MAX_WORDS} words")
    hub = cba_ref.hub_output(queues, bond_mask)

    # Self-checks against the generated streams
    for stream, builder in builders.items():
        check_stream(name, stream, builder, hub["packets"][stream], stream_plans[stream])
        if len(streams[stream]) > 1:
            counters = [frame["counter"] for _, frame in hub["taken"][stream]]
            if None in counters:
                raise RuntimeError(f"{name}: a bonded frame has no counter")

    # Merge timing with zero decoder latency
    longest_wait = 0
    left_for_timeout = 0
    for stream, entries in slots.items():
        if len(streams[stream]) > 1:
            for entry in entries:
                entry["frame"], _ = bbframe.receive(entry["info"]["words"])
            longest_wait, left_for_timeout = merge_timing(entries, streams[stream])
            if left_for_timeout != hub["timeout_takes"]:
                raise RuntimeError(f"{name}: time-out count differs between the merge models")

    return {
        "name": name, "lanes": lanes, "results": results, "drx": drx, "hub": hub,
        "bond_mask": bond_mask, "threshold": threshold, "qshift": qshift, "corr_terms": corr_terms,
        "peak_low": peak_low, "side_high": side_high, "slots": slots, "streams": streams,
        "rx_counts": rx_counts, "builders": builders, "longest_wait": longest_wait,
    }


def check_stream(name, stream, builder, packets, plan):
    index_of = {tuple(packet): k for k, packet in enumerate(builder.stream.packets)}
    previous = None
    for packet, error in packets:
        k = index_of.get(tuple(packet))
        if k is None:
            raise RuntimeError(f"{name} stream {stream}: a packet is not in the stream")
        if previous is not None and k <= previous:
            raise RuntimeError(f"{name} stream {stream}: packets out of order")
        if previous is not None and k != previous + 1 and not plan.expect_gaps:
            raise RuntimeError(f"{name} stream {stream}: packets missing after {previous}")
        if error != (k in builder.stream.bad_crc):
            raise RuntimeError(f"{name} stream {stream}: error flag wrong on packet {k}")
        previous = k


# FILES

def write_case(case, directory):
    os.makedirs(directory, exist_ok=True)
    cycles = max(len(symbols.valid) for symbols, _ in case["lanes"])

    def write(filename, lines):
        with open(os.path.join(directory, filename), "w") as handle:
            handle.write("".join(line + "\n" for line in lines))

    for k, (symbols, _) in enumerate(case["lanes"]):
        lines = []
        for valid, i, q in zip(symbols.valid, symbols.i, symbols.q):
            lines.append(f"{(int(valid) << 32) | ((int(i) & 0xFFFF) << 16) | (int(q) & 0xFFFF):09x}")
        lines += ["000000000"] * (cycles - len(lines))
        write(f"sym{k}.hex", lines)

    drx_lines = []
    for k in range(4):
        lines = []
        for words in case["drx"][k]:
            for n, word in enumerate(words):
                lines.append(f"{(int(n == len(words) - 1) << 64) | word:017x}")
        write(f"drx{k}.hex", lines)
        drx_lines.append(len(lines))
        write(f"pls{k}.hex", [f"{code:02x}" for _, code in case["results"][k].forwarded])

    ts_words = []
    for s in range(4):
        words = case["hub"]["words"].get(s, []) if s in case["streams"] else []
        write(f"ts{s}.hex", [f"{word:019x}" for word in words])
        ts_words.append(len(words))

    forwarded = [len(case["results"][k].forwarded) for k in range(4)]
    meta = [cycles, case["bond_mask"]] + drx_lines + ts_words + forwarded + [case["threshold"], case["qshift"]]
    write("meta.hex", [f"{value:08x}" for value in meta])
    return {"cycles": cycles, "drx_lines": drx_lines, "ts_words": ts_words, "forwarded": forwarded}


# CASE PLANS

def acq_s2_s2x(corr_terms):
    lanes = [
        LanePlan(437, [98, 98, 99, 74, 75, 55, 98, 114, 102, 78, 110], 0.4, 2e-6),
        LanePlan(1210, [246, 248, 247, 236, 228, 249, 237, 216, 229], 2.2, -3e-6),
        LanePlan(260, [98, 102, 132, 98], -1.3, 1e-6, noise=0.2),
        LanePlan(2100, [99, 0, 98, 246, 0, 74, 99, 247, 0, 98, 106], -2.9, 4e-6, gap_rate=0.01),
    ]
    streams = {
        0: StreamPlan(True, (2000, 11600), first_counter=0x2A5F01),
        1: StreamPlan(False, (1600, 11600)),
        2: StreamPlan(True, (2000, 11600), specs={0: ("dfl", 18000)}, first_counter=0x00F3C2),
        3: StreamPlan(False, (1600, 9000)),
    }
    return build_case("acq_s2_s2x", 1101, lanes, 0x0, streams, corr_terms)


def bonded3(corr_terms):
    lanes = [
        LanePlan(200, [98, 98, 98, 246, 99, 98, 248, 98, 247, 98], 1.1, 3e-6),
        LanePlan(900, [74, 98, 247, 75, 98, 246, 98, 74, 98], -0.6, -2e-6),
        LanePlan(1700, [98, 54, 248, 98, 236, 98, 246, 99, 98], 2.7, 1e-6),
        LanePlan(500, [102, 98, 78, 99, 246, 98, 228, 98, 98], -1.9, -4e-6),
    ]
    specs = {3: ("boundary",), 6: ("before", 2), 9: ("before", 3), 13: ("boundary",), 16: ("before", 1)}
    streams = {
        0: StreamPlan(True, (1600, 11200), specs=specs, first_counter=(1 << 22) - 150000),
        3: StreamPlan(False, (1600, 11600)),
    }
    case = build_case("bonded3", 2202, lanes, 0x7, streams, corr_terms)

    taken = case["hub"]["taken"][0]
    counters = [frame["counter"] for _, frame in taken]
    if not any(later < earlier for earlier, later in zip(counters, counters[1:])):
        raise RuntimeError("bonded3: the counters never wrap")
    crossings = [index for index in range(1, len(taken))
                 if taken[index][1]["header"]["syncd"] == 0 and taken[index][0] != taken[index - 1][0]]
    if not crossings:
        raise RuntimeError("bonded3: no packet CRC in the next frame on another lane")
    return case


def stream_errors(corr_terms):
    lanes = [
        LanePlan(300, [98, 98, 98, 98, 246, 98, 98, 99], 0.9, 2e-6),
        LanePlan(1100, [98, 247, 98, 98, 98, 248, 98], -2.4, -1e-6),
        LanePlan(700, [98, 98, 98, 98, 98, 98, 98, 98, 98], 1.7, 3e-6),
        LanePlan(1500, [98, 98, 98, 246, 98, 98, 98, 98], -0.2, -3e-6),
    ]
    streams = {
        0: StreamPlan(True, (1600, 11200), specs={7: ("late", 4)}, first_counter=0x155555, corrupt=(17,)),
        2: StreamPlan(True, (2000, 9000), specs={1: ("dfl", 640), 2: ("dfl", 640), 3: ("dfl", 640),
                                                 5: "bad_crc"}, first_counter=0x300000, expect_gaps=True),
        3: StreamPlan(False, (1600, 9000), specs={0: "gcs", 3: "bad_dfl"}),
    }
    case = build_case("stream_errors", 3303, lanes, 0x3, streams, corr_terms)

    spans = [entry for entry in case["slots"][2] if entry["info"].get("syncd") == bbframe.NO_SYNCD]
    counts = case["hub"]["counts"]
    if not spans:
        raise RuntimeError("stream_errors: no packet spans three frames")
    if counts["LATE_DROPS"] != 1 or counts["TS_SYNC_LOSS"] != 1 or counts["TS_FMT_ERR"] != 1 or counts["TS_CRC_ERR"] != 1:
        raise RuntimeError(f"stream_errors: unexpected counts {counts}")
    return case


CASES = [acq_s2_s2x, bonded3, stream_errors]


# README

def summary_rows(case, sizes):
    rows = []
    for k in range(4):
        symbols, _ = case["lanes"][k]
        rows.append((f"lane {k}", sizes["forwarded"][k], case["rx_counts"][k]["RX_FRAMES"],
                     case["rx_counts"][k]["RX_CRC_ERR"], case["rx_counts"][k]["RX_FMT_ERR"],
                     int(symbols.valid.sum())))
    return rows


def readme(cases, corr_terms):
    lines = [
        "Vector cases",
        "============",
        "",
        "Every file in the case folders is written by the reference model with",
        f"``make vectors`` (``python3 -m refmodel.cases tests/cases --corr-terms {corr_terms}``).",
        "The seeds are fixed, so the command gives the same files again. Do not edit",
        "the files by hand. The format is plain hex, one value per line, for",
        "``$readmemh``:",
        "",
        "- ``meta.hex``: symbol cycles, ``BOND_MASK``, the line counts of ``drx0.hex``",
        "  to ``drx3.hex``, the word counts of ``ts0.hex`` to ``ts3.hex``, the forwarded",
        "  frame counts of lanes 0 to 3, ``SYNC_THRESH`` and ``QSHIFT``.",
        "- ``sym{k}.hex``: ``{sym_valid, sym_i, sym_q}`` for every cycle, all four",
        "  lanes starting together. Cycles with ``sym_valid`` low carry junk on",
        "  ``sym_i`` and ``sym_q``.",
        "- ``drx{k}.hex``: ``{drx_last, drx_data}`` of the frames that the decoder",
        "  returns on lane k, one frame for each forwarded frame, in order.",
        "- ``pls{k}.hex``: the PLS code of each frame that lane k forwards.",
        "- ``ts{s}.hex``: ``{ts_err, ts_sop, ts_eop, ts_keep, ts_data}`` of stream s.",
        "  Bytes outside ``ts_keep`` are zero here, so they must be masked in the",
        "  compare. A file is empty when the stream does not exist.",
        "",
        "The symbols use header symbols of amplitude 4096 on I and Q (16 after the",
        "quantizer at ``QSHIFT`` 8), data of the same mean power, Gaussian noise,",
        "a phase offset and a small frequency offset on each lane. ``SYNC_THRESH`` is",
        "set halfway between the lowest true peak and the highest other metric value",
        f"over the case, for ``CORR_TERMS`` {corr_terms}. For another ``CORR_TERMS`` only",
        "``SYNC_THRESH`` changes, and ``make vectors CORR_TERMS=n`` writes it.",
        "``VERIFY_HITS`` and ``LOCK_MISSES`` stay at their reset values, so every lane",
        "forwards from its third header on.",
        "",
        "Every bonded lane is locked at least 1,000 cycles before the first frame of",
        "the group can return. With no decoder latency a bonded head waits for the",
        "other lanes at most the time given below for each case. The decoder latencies",
        "that the bench chooses for the bonded lanes must differ by less than",
        f"``MERGE_TIMEOUT`` ({MERGE_TIMEOUT:,} cycles at reset) less that wait, so that",
        "no time-out fires while traffic runs.",
        "",
        "The last frames of a bonded group are taken only on the time-out, because the",
        "lane that ran out of frames stays locked. After its last returned frame the",
        "bench must keep running for ``MERGE_TIMEOUT`` times the number of such frames",
        "given below, plus the time to send the remaining packets.",
        "",
    ]
    for case, sizes in cases:
        name = case["name"]
        counts = case["hub"]["counts"]
        lines += [name, "-" * len(name), ""]
        lines += [f"{sizes['cycles']:,} symbol cycles, ``BOND_MASK`` 0x{case['bond_mask']:X}, "
                  f"``SYNC_THRESH`` {case['threshold']:,} (true peaks from {case['peak_low']:,}, "
                  f"other values up to {case['side_high']:,}).", ""]
        lines += [".. list-table::", "   :header-rows: 1", "",
                  "   * - Lane", "     - Forwarded", "     - ``RX_FRAMES``", "     - ``RX_CRC_ERR``",
                  "     - ``RX_FMT_ERR``", "     - Valid symbols"]
        for row in summary_rows(case, sizes):
            lines.append(f"   * - {row[0]}")
            lines += [f"     - {value:,}" for value in row[1:]]
        lines += ["", ".. list-table::", "   :header-rows: 1", "",
                  "   * - Stream", "     - Lanes", "     - Frames merged", "     - Packets", "     - Words"]
        for stream, members in sorted(case["streams"].items()):
            packets = case["hub"]["packets"][stream]
            lines += [f"   * - {stream}", f"     - {', '.join(str(lane) for lane in members)}",
                      f"     - {len(case['hub']['taken'][stream])}", f"     - {len(packets)}",
                      f"     - {len(packets) * 24:,}"]
        merged = sum(len(frames) for frames in case["hub"]["taken"].values())
        lines += ["", "Hub counts: " + ", ".join(f"``{key}`` {value}" for key, value in counts.items()) + "."]
        lines += [f"``FRAMES_TAKEN`` {merged - counts['TS_FMT_ERR']}: the {merged} frames merged, less those "
                  "counted in ``TS_FMT_ERR``."]
        if any(len(members) > 1 for members in case["streams"].values()):
            lines += [f"Longest wait of a bonded head: {case['longest_wait']:,} cycles. Frames taken on the "
                      f"time-out at the end: {case['hub']['timeout_takes']}."]
        lines += [""]
        lines += case_notes(case)
    return lines


def case_notes(case):
    name = case["name"]
    if name == "acq_s2_s2x":
        return [
            "The four lanes are unbonded and carry S2 and S2X codes, with and without",
            "pilots, including code 132 (b0 = 1, a normal QPSK frame of 32,490 symbols) on",
            "lane 2 and dummy frames in LOCKED on lane 3. Lane 3 has idle cycles. Streams",
            "0 and 2 carry ISSY fields, streams 1 and 3 do not.",
            "",
        ]
    if name == "bonded3":
        return [
            "Lanes 0, 1 and 2 carry one stream with ISSY. Its frames go to the lanes in",
            "the order of their first data symbol, with lengths from 1,600 to 11,200",
            "bits. The input stream counter rises by 300 to 6,000 per packet and wraps",
            "at 2**22 in the middle of the case. Some frames end on a packet boundary,",
            "so the CRC-8 of their last packet is in the next frame on another lane, and",
            "others end 1, 2 or 3 bytes before one, which moves the counter's ISSY",
            "field. Lane 3 carries a stream without ISSY.",
            "",
        ]
    return [
        "Lanes 0 and 1 are bonded. Their stream has one packet with a wrong CRC-8",
        "(sent with ``ts_err``) and one frame returned a second time, which is dropped",
        "as late. Lane 2 has three frames of 640 bits, so a packet spans three frames,",
        "and then a frame with a bad header CRC-8, after which the packer loses sync",
        "once. Lane 3 starts with a generic continuous-stream frame, which the packer",
        "skips, and later returns a frame whose DFL is not a multiple of 8.",
        "",
    ]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory")
    parser.add_argument("--corr-terms", type=int, default=cba_ref.CORR_TERMS)
    args = parser.parse_args()
    written = []
    for make in CASES:
        case = make(args.corr_terms)
        sizes = write_case(case, os.path.join(args.directory, case["name"]))
        written.append((case, sizes))
        print(f"{case['name']}: {sizes['cycles']} cycles, forwarded {sizes['forwarded']}, "
              f"ts words {sizes['ts_words']}, threshold {case['threshold']}")
    with open(os.path.join(args.directory, "README.rst"), "w") as handle:
        handle.write("\n".join(readme(written, args.corr_terms)))


if __name__ == "__main__":
    main()
