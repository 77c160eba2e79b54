# ===========================================================================
# judge.py : model run of a case and comparison with the testbench
# ===========================================================================

import copy
import itertools
from collections import Counter, defaultdict
from typing import NamedTuple, Optional

from . import formats as fmt
from . import registers as reg
from .engine import Config, Engine, Frame, Outcome
from .exchange import Marker, RxRecord
from .stimulus import BYTE_NS, INJECT_RX_ER, INJECT_STALL, WRITE_NS, READ_NS, DRAIN_NS, \
    schedule

# A frame's source lookup falls within LOOKUP_SPAN_NS after its SFD, and a
# register write takes effect within EFFECT_SLACK_NS after its QSPI transfer.
LOOKUP_SPAN_NS = 30000
EFFECT_SLACK_NS = 2000
DECISION_SPAN_NS = 45000
HOST_RELOCK_NS = 2600
SFD_SLACK_NS = 100

# A frame whose last byte arrives more than CUT_SLACK_NS after a core
# reset's marker is cut by it. Within the slack it may also be whole.
CUT_SLACK_NS = 100

# A PORT_CONFIG write reaches the core within SETTING_SLACK_NS after its
# last nibble, and a START leaves the receive guard within SETTING_LEAD_NS
# of its SFD, so a frame whose SFD lies between may follow either setting.
SETTING_LEAD_NS = 200
SETTING_SLACK_NS = 1000

RECEIVE_COUNTERS = (fmt.RX_FRAMES, fmt.RX_BYTES, fmt.RX_FCS_ERRORS, fmt.RX_FIFO_DROPS)

# A mismatch goes back at most this many frames to a frame where a host
# command could have been placed on either side.
REWIND_FRAMES = 256


class _Rewind(Exception):
    """A frame matches no outcome, and an earlier placement can be changed."""


class Report:
    def __init__(self):
        self.passed = 0
        self.failures = []
        self.notes = []

    def check(self, condition, message):
        if condition:
            self.passed += 1
        else:
            self.failures.append(message)
        return condition

    def fail(self, message):
        self.failures.append(message)

    def note(self, message):
        self.notes.append(message)

    def summary(self):
        return "%d passed, %d failed" % (self.passed, len(self.failures))


class Choice(NamedTuple):
    outcome: Outcome
    version: int
    event: Optional[object]


class FrameResult(NamedTuple):
    port: int
    index: int
    frame: Frame
    outcome: Optional[Outcome]
    alternatives: list
    note: str


def describe(outcome):
    if outcome is None:
        return "lost"
    text = fmt.reason_name(outcome.reason)
    if outcome.charged_to_tenant:
        text += " tenant %d" % outcome.tenant
    else:
        text += " (port)"
    if outcome.gen is not None and outcome.reason in (fmt.NONE, fmt.POLICED, fmt.NO_ROUTE):
        text += " gen %d" % outcome.gen
    if outcome.reason == fmt.NONE:
        text += " egress 0x%02x" % outcome.egress
    return text


def effect_key(outcome):
    return (outcome.reason, outcome.tenant, outcome.charged_to_tenant, outcome.egress,
            outcome.charged_length)


class Judge:
    def __init__(self, case, results=None):
        self.case = case
        self.results = results
        self.variant = case.settings["variant"]
        self.strict_ports = case.settings.get("strict_ports", 0)
        self.report = Report()
        self.frame_results = [[] for _ in range(fmt.PORTS)]
        self.mac_expected = [dict() for _ in range(fmt.PORTS)]

    # ---- host operations ----------------------------------------------------
    def replay_host(self):
        self.op_keys = []
        flat = []
        for kind in ("load", "ops", "readback"):
            for index, op in enumerate(self.case.ops[kind]):
                self.op_keys.append((kind, index))
                flat.append(op)
        self.flat_ops = flat
        self.registers = reg.RegisterModel(self.variant, Config(self.variant)).run(flat)
        self.config = self.registers.traffic_config
        self.engine = Engine(self.config)
        self.op_times = self.timing(flat)
        self.go_ns = self.op_times[self.registers.go_index][0] \
            if self.registers.go_index < len(flat) else 0.0

    def timing(self, flat):
        """(start, end) of every operation, from the host log or estimated."""
        times = []
        if self.results is not None:
            go_seen = False
            for number, op in enumerate(flat):
                key = self.op_keys[number]
                record = self.results.log.get(key)
                if op.name == "go":
                    go_seen = True
                if record is None:
                    if go_seen and key[0] != "load":
                        self.report.fail("host log has no record of %s operation %d"
                                         % key)
                    times.append((float("-inf"), float("-inf")))
                else:
                    times.append((record.start_ns, record.end_ns))
            return times

        now = float("-inf")
        for number, op in enumerate(flat):
            start = now
            if op.name == "go":
                now = start = 0.0
            elif op.name == "at":
                now = start = max(now, float(op.a))
            elif op.name == "wait":
                now += op.a
            elif op.name == "host_reset":
                now += op.a + HOST_RELOCK_NS + READ_NS
            elif op.name == "wr":
                now += WRITE_NS
            elif op.name == "poll" and op.a == reg.COMMIT_STATUS \
                    and number > 0 and flat[number - 1].name == "wr" \
                    and flat[number - 1].a == reg.COMMIT \
                    and (flat[number - 1].b >> 8) & 3 == reg.COMMIT_OP_COMMIT:
                now += READ_NS + DRAIN_NS
            else:
                now += READ_NS
            times.append((start, now))
        return times

    def version_window(self, number):
        """Times between which frames may be judged by version number."""
        versions = self.registers.versions
        lower = float("-inf")
        if number > 0:
            lower = self.op_times[versions[number].op_index][0] - LOOKUP_SPAN_NS
        upper = float("inf")
        if number + 1 < len(versions):
            upper = self.op_times[versions[number + 1].op_index][1] + EFFECT_SLACK_NS
        return lower, upper

    def setting_window(self, number):
        """Times between which a frame's SFD may fall under port setting number."""
        settings = self.registers.settings
        lower = float("-inf")
        if number > 0:
            lower = self.op_times[settings[number].op_index][1] - SETTING_LEAD_NS
        upper = float("inf")
        if number + 1 < len(settings):
            upper = self.op_times[settings[number + 1].op_index][1] + SETTING_SLACK_NS
        return lower, upper

    def allowed_settings(self, port, time_ns):
        """Port settings a frame of the port with this SFD time may follow,
        oldest first. Within one port the settings used never go back."""
        settings = self.registers.settings
        first = self.engine.ports[port].setting
        allowed = [number for number in range(first, len(settings))
                   if time_ns is None
                   or self.setting_window(number)[0] <= time_ns <= self.setting_window(number)[1]]
        return allowed or [len(settings) - 1]

    def port_events(self, port):
        events = []
        for event in self.registers.events:
            if event.kind in ("clear_cutoff", "shaper") and event.port == port:
                start, end = self.op_times[event.op_index]
                poll_end = self.op_times[min(event.op_index + 1, len(self.op_times) - 1)][1]
                events.append((start - DECISION_SPAN_NS, max(end, poll_end) + EFFECT_SLACK_NS,
                               event))
        return events

    def apply_event(self, event):
        if event.kind == "clear_cutoff":
            self.engine.clear_cutoff(event.port, event.tenant)
        else:
            setting, register = event.setting
            self.config.shaper[(event.port, event.tenant)] = setting
            state = self.engine.ports[event.port]
            if register == reg.SHAPER_GUARD:
                state.guards[event.tenant].fill()
            else:
                state.tokens[event.tenant].fill()

    # ---- ingress ------------------------------------------------------------
    def reset_windows(self, port):
        """Nominal receive and core reset windows of a port, from SOFT_RESET."""
        windows = []
        held = None
        for event in self.registers.events:
            if event.kind != "soft_reset" or event.op_index < self.registers.go_index:
                continue
            bits = event.setting & ((1 << port) | reg.SOFT_RESET_CORE)
            start, end = self.op_times[event.op_index]
            if bits and held is None:
                held = (start, "core_reset" if bits & reg.SOFT_RESET_CORE else "rx_reset")
            elif not bits and held is not None:
                windows.append((held[0], end, held[1]))
                held = None
        return windows

    def records_for(self, port):
        timed = schedule(self.case.frames[port])
        if self.results is not None:
            return self.results.rx[port], timed
        records = []
        windows = self.reset_windows(port)
        for item in timed:
            frame = item.frame
            time_ns = self.go_ns + item.time_ns
            while windows and windows[0][0] <= time_ns:
                start, end, kind = windows[0]
                if time_ns <= end:
                    records.append(Marker(start, kind))
                    windows[0] = (float("inf"), end, kind)
                    break
                if start != float("inf"):
                    records.append(Marker(start, kind))
                windows.pop(0)
            inside = windows and windows[0][0] == float("inf") and time_ns <= windows[0][1]
            roles = self.registers.settings[self.allowed_settings(port, time_ns)[0]].roles
            if not (roles.enable >> port) & 1:
                records.append(RxRecord(frame.index, "lost", time_ns, None, None, None,
                                        None, None))
                continue
            if inside:
                status = "mac_drop" if windows[0][2] == "core_reset" else "lost"
                records.append(RxRecord(frame.index, status, time_ns, None, None, None,
                                        None, None))
                continue
            records.append(RxRecord(frame.index, "core", time_ns, item.stamp, None, None,
                                    None, None))
            if frame.lost_clock:
                records.append(Marker(None, "lost_clock"))
        return records, timed

    def run_port(self, port):
        report = self.report
        stimulus = self.case.frames[port]
        records, timed = self.records_for(port)
        strict = bool((self.strict_ports >> port) & 1)
        events = self.port_events(port)

        # Frames without a descriptor just before a core reset may be lost in it
        may_be_lost = set()
        waiting = []
        for entry in records if self.results is not None else []:
            if isinstance(entry, Marker):
                if entry.kind == "core_reset":
                    may_be_lost.update(waiting)
                waiting = []
            elif entry.status == "core" and entry.reason is None:
                waiting.append(entry.index)
            else:
                waiting = []

        # The frame just before a receive reset may be cut by it (PORT_DOWN)
        may_be_cut = set()
        last_frame = None
        for entry in records if self.results is not None else []:
            if isinstance(entry, Marker):
                if entry.kind in ("rx_reset", "host_reset") and last_frame is not None:
                    may_be_cut.add(last_frame)
                last_frame = None
            else:
                last_frame = entry.index

        # The frame being received at a core reset is cut (section 11.2), or
        # whole when its last byte came just before the marker
        cut_by_reset = {}
        for entry, following in zip(records, records[1:]) if self.results is not None else []:
            if isinstance(entry, RxRecord) and isinstance(following, Marker) \
                    and following.kind == "core_reset" and entry.status == "core" \
                    and entry.reason is None and entry.time_ns is not None \
                    and following.time_ns is not None:
                end_ns = entry.time_ns + len(stimulus[entry.index].data) * BYTE_NS
                if end_ns > following.time_ns - CUT_SLACK_NS:
                    cut_by_reset[entry.index] = end_ns <= following.time_ns + CUT_SLACK_NS

        # A frame whose SFD came just before a reset's marker is admitted or
        # refused only when the MAC sees the SFD, a few receive cycles later
        before_reset = set()
        for entry, following in zip(records, records[1:]) if self.results is not None else []:
            if isinstance(entry, RxRecord) and isinstance(following, Marker) \
                    and following.kind != "lost_clock" and entry.time_ns is not None \
                    and following.time_ns is not None \
                    and following.time_ns - entry.time_ns <= SFD_SLACK_NS:
                before_reset.add(entry.index)

        expected_index = 0
        in_reset = False
        mac = {"frames": 0, "bytes": 0, "errors": 0, "drops": 0, "lost": 0, "cut": []}
        checkpoints = []
        forced = set()
        position = 0
        while position < len(records):
            entry = records[position]
            position += 1
            if isinstance(entry, Marker):
                if entry.kind in ("rx_reset", "lost_clock", "host_reset"):
                    self.engine.receive_reset(port)
                    mac.update(frames=0, bytes=0, errors=0, drops=0, cut=[])
                    if entry.kind == "lost_clock":
                        mac["lost"] += 1
                    elif entry.kind == "host_reset":
                        mac["lost"] = 0
                else:
                    self.engine.core_reset(port)
                in_reset = True
                continue

            before = (expected_index, in_reset, report.passed, len(report.failures),
                      len(report.notes))
            if not report.check(entry.index == expected_index and entry.index < len(stimulus),
                                "port %d: record for frame %d where frame %d was due"
                                % (port, entry.index, expected_index)):
                return
            expected_index += 1
            source = stimulus[entry.index]
            # A disabled port takes no frame: the MAC discards it at the SFD
            # and no counter moves (specification 4.4.1). Near a PORT_CONFIG
            # write the enable at the SFD may be either.
            sfd_ns = entry.time_ns if entry.time_ns is not None \
                else self.go_ns + timed[entry.index].time_ns
            enables = {bool((self.registers.settings[number].roles.enable >> port) & 1)
                       for number in self.allowed_settings(port, sfd_ns)}
            disabled = False in enables
            if True not in enables:
                report.check(entry.status != "core",
                             "port %d frame %d: taken by the core on a disabled port"
                             % (port, entry.index))
            if entry.status != "core":
                report.check(in_reset or entry.index in before_reset
                             or (disabled and entry.status == "lost"),
                             "port %d frame %d: %s outside any reset"
                             % (port, entry.index, entry.status))
                if entry.status == "mac_drop":
                    mac["drops"] += 1

                # A frame lost to a disabled port moves the port to that
                # setting, so no later frame may follow the old enable.
                if entry.status == "lost" and disabled and not in_reset \
                        and entry.index not in before_reset:
                    state = self.engine.ports[port]
                    state.setting = min(
                        number for number in self.allowed_settings(port, sfd_ns)
                        if not (self.registers.settings[number].roles.enable >> port) & 1)
                self.frame_results[port].append(
                    FrameResult(port, entry.index, None, None, [], entry.status))
                continue
            in_reset = False

            time_ns = entry.time_ns
            if time_ns is None:
                time_ns = self.go_ns + timed[entry.index].time_ns
            stamp = entry.stamp if entry.stamp is not None else timed[entry.index].stamp
            frame = Frame(port, entry.index, source.data,
                          rx_error=source.injection == INJECT_RX_ER,
                          stalled=source.injection == INJECT_STALL,
                          port_down=source.lost_clock or (
                              entry.index in may_be_cut and entry.reason == fmt.PORT_DOWN),
                          stamp=stamp, time_ns=time_ns)

            # A host command that may take effect before or after this frame's
            # decision, with the same outcome for the frame, leaves two states.
            # The first is followed and the other kept, so that a later
            # mismatch on the port can go back and take the other.
            snapshot = None
            if events and events[0][0] <= time_ns and position - 1 not in forced:
                snapshot = (position - 1, copy.deepcopy(self.engine.ports[port]), list(events),
                            dict(self.config.shaper), dict(mac),
                            len(self.frame_results[port])) + before
            checkpoints = [saved for saved in checkpoints
                           if position - 1 - saved[0] <= REWIND_FRAMES]

            if entry.index in cut_by_reset:
                mac["cut"] = mac["cut"] + [(frame.length, cut_by_reset[entry.index])]
            elif not frame.port_down:
                mac["frames"] += 1
                mac["bytes"] += frame.length
                if frame.rx_error or not fmt.fcs_ok(frame.data):
                    mac["errors"] += 1
            try:
                result, ambiguous = self.judge_frame(
                    frame, entry, strict, events, entry.index in may_be_lost,
                    prefer_event=position - 1 in forced, can_rewind=bool(checkpoints))
            except _Rewind:
                (position, state, saved_events, shaper, mac, results, expected_index,
                 in_reset, passed, failures, notes) = checkpoints.pop()
                forced = {earlier for earlier in forced if earlier < position} | {position}
                self.engine.ports[port] = state
                events[:] = saved_events
                self.config.shaper = shaper
                del self.frame_results[port][results:]
                report.passed = passed
                del report.failures[failures:]
                del report.notes[notes:]
                report.note("port %d frame %d: a host command is placed before this frame's "
                            "decision to match a later frame" % (port, records[position].index))
                continue
            if ambiguous and snapshot is not None:
                checkpoints.append(snapshot)
            self.frame_results[port].append(result)
            if frame.port_down:
                self.engine.receive_reset(port)
                in_reset = True

        report.check(expected_index == len(stimulus),
                     "port %d: %d of %d frames have a record"
                     % (port, expected_index, len(stimulus)))
        self.mac_expected[port] = mac

    def candidates(self, frame, time, events):
        port_state = self.engine.ports[frame.port]
        versions = self.registers.versions
        settings = [(number, self.registers.settings[number].roles)
                    for number in self.allowed_settings(frame.port, frame.time_ns)]
        allowed = []
        for number in range(port_state.version, len(versions)):
            lower, upper = self.version_window(number)
            if lower <= frame.time_ns <= upper:
                allowed.append(number)
        if not allowed:
            allowed = [len(versions) - 1]

        # Events whose window has passed take effect before this frame
        while events and events[0][1] < frame.time_ns:
            self.apply_event(events.pop(0)[2])
        pending = events[0][2] if events and events[0][0] <= frame.time_ns else None

        choices = []
        for number in allowed:
            table = versions[number].table
            for event in ([None, pending] if pending is not None else [None]):
                saved = None
                if event is not None:
                    saved = (copy.deepcopy(port_state), dict(self.config.shaper))
                    self.apply_event(event)
                for setting, roles in settings:
                    outcome = self.engine.evaluate(frame, table, number, time,
                                                   roles=roles, setting_number=setting)
                    choices.append(Choice(outcome, number, event))
                    if self.engine.end_of_frame_ambiguous(frame, outcome) \
                            and outcome.charged_to_tenant:
                        other = self.engine.evaluate(frame, table, number, time,
                                                     known_at_end=False, roles=roles,
                                                     setting_number=setting)
                        choices.append(Choice(other, number, event))
                if saved is not None:
                    self.engine.ports[frame.port] = saved[0]
                    self.config.shaper = saved[1]
                    port_state = saved[0]
        return choices

    def consistent(self, outcome, entry, strict):
        """The outcome as observed, or None when the record contradicts it."""
        observed = entry.reason
        if observed is None:
            return outcome
        if observed != outcome.reason:
            late_allowed = fmt.RANK[outcome.reason] >= fmt.RANK[fmt.UNKNOWN_SOURCE]
            if observed == fmt.LOOKUP_LATE and late_allowed and not strict:
                outcome = outcome._replace(reason=fmt.LOOKUP_LATE, tenant=None,
                                           charged_to_tenant=False, gen=None, egress=0,
                                           charged_length=0)
            elif observed == fmt.BUFFER_FULL and not strict \
                    and outcome.reason in (fmt.NONE, fmt.POLICED):
                outcome = outcome._replace(reason=fmt.BUFFER_FULL, tenant=None,
                                           charged_to_tenant=False, gen=None, egress=0,
                                           charged_length=0)
            else:
                return None
        if entry.egress is not None and entry.egress != outcome.egress:
            return None
        if entry.tenant is not None:
            if outcome.charged_to_tenant and entry.tenant != outcome.tenant:
                return None
            if not outcome.charged_to_tenant and entry.tenant != 0 \
                    and outcome.reason in fmt.END_OF_FRAME_REASONS:
                return None
        if entry.gen is not None and outcome.gen is not None \
                and outcome.reason in (fmt.NONE, fmt.POLICED, fmt.NO_ROUTE) \
                and entry.gen != outcome.gen:
            return None
        return outcome

    def copies_present(self, frame, outcome):
        if self.results is None or outcome.reason != fmt.NONE:
            return False
        copies = self.engine.copies(frame, outcome)
        return bool(copies) and all(self.egress_index[egress][data] > 0
                                    for egress, data in copies.items())

    def judge_frame(self, frame, entry, strict, events, may_be_lost, prefer_event=False,
                    can_rewind=False):
        """The frame's result, and whether a pending host command could also
        have been placed on the other side of it."""
        report = self.report
        time = self.engine.begin_frame(frame)
        choices = self.candidates(frame, time, events)
        distinct = {effect_key(choice.outcome) for choice in choices}

        matching = []
        for choice in choices:
            observed = self.consistent(choice.outcome, entry, strict)
            if observed is not None:
                matching.append(choice._replace(outcome=observed))

        where = "port %d frame %d" % (frame.port, frame.index)
        if may_be_lost:
            judged = [choice for choice in matching
                      if self.copies_present(frame, choice.outcome)]
            if not judged:
                report.note("%s: lost in a core reset" % where)
                return FrameResult(frame.port, frame.index, frame, None, [],
                                   "lost in reset"), False
            matching = judged

        ambiguous = False
        if not matching:
            if can_rewind:
                raise _Rewind()
            observed = "%s tenant %s gen %s egress %s" % (
                fmt.reason_name(entry.reason), entry.tenant, entry.gen,
                "-" if entry.egress is None else "0x%02x" % entry.egress)
            report.fail("%s: observed %s, model %s" % (
                where, observed, " or ".join(sorted({describe(c.outcome) for c in choices}))))
            chosen = choices[0]
        else:
            report.passed += 1
            effects = {effect_key(choice.outcome) for choice in matching}
            chosen = matching[0]
            placed = {choice.event is not None for choice in matching}
            if len(effects) == 1 and len(placed) > 1:
                ambiguous = not prefer_event
                if prefer_event:
                    chosen = [choice for choice in matching if choice.event is not None][0]
            if len(effects) > 1 and self.results is not None:
                present = [choice for choice in matching
                           if self.copies_present(frame, choice.outcome)]
                if present:
                    chosen = present[0]
                elif any(choice.outcome.reason == fmt.NONE for choice in matching):
                    chosen = [choice for choice in matching
                              if choice.outcome.reason != fmt.NONE][0]
                    report.note("%s: no copy sent, taken as %s" % (where, describe(chosen.outcome)))
                else:
                    report.fail("%s: outcome is ambiguous (%s) and was not observed"
                                % (where, " or ".join(describe(c.outcome) for c in matching)))

        if chosen.event is not None:
            events.pop(0)
            self.apply_event(chosen.event)
        self.engine.apply(frame, chosen.outcome, time)
        alternatives = [choice.outcome for choice in choices] if len(distinct) > 1 else []
        return FrameResult(frame.port, frame.index, frame, chosen.outcome, alternatives,
                           ""), ambiguous

    # ---- egress -------------------------------------------------------------
    def build_egress_index(self):
        self.egress_index = [Counter() for _ in range(fmt.PORTS)]
        if self.results is None:
            return
        for port in range(fmt.PORTS):
            for entry in self.results.tx[port]:
                if not isinstance(entry, Marker) and entry.good:
                    self.egress_index[port][entry.data] += 1

    def expected_copies(self):
        copies = defaultdict(list)
        for port in range(fmt.PORTS):
            for result in self.frame_results[port]:
                if result.outcome is None or result.outcome.reason != fmt.NONE:
                    continue
                for egress, data in sorted(self.engine.copies(result.frame,
                                                              result.outcome).items()):
                    copies[port, egress].append((result, data))
        return copies

    def check_egress(self):
        report = self.report
        expected = self.expected_copies()
        for egress in range(fmt.PORTS):
            entries = self.results.tx[egress]
            positions = defaultdict(list)
            marker_positions = []
            reset_seen = False
            for position, entry in enumerate(entries):
                if isinstance(entry, Marker):
                    marker_positions.append(position)
                    reset_seen |= entry.kind in ("tx_reset", "core_reset")
                elif entry.good:
                    positions[entry.data].append(position)
                else:
                    report.check(reset_seen or any(
                        isinstance(later, Marker) and later.kind in ("tx_reset", "core_reset")
                        for later in entries[position:position + 4]),
                        "egress %d: frame ended with TX_ER away from a reset" % egress)
            claimed = set()
            shortfall = spare = 0

            for ingress in range(fmt.PORTS):
                pair = expected.get((ingress, egress), [])
                last = -1
                placed = []
                for _, data in pair:
                    found = None
                    for position in positions.get(data, []):
                        if position > last and position not in claimed:
                            found = position
                            break
                    if found is not None:
                        claimed.add(found)
                        last = found
                    placed.append(found)
                below, above = self._account(ingress, egress, pair, placed,
                                             marker_positions, len(entries))
                shortfall += below
                spare += above

            unattributed = self.results.discards.get((None, egress), 0)
            report.check(shortfall <= unattributed <= spare,
                         "egress %d: %d discards without an ingress port, %d to %d "
                         "accounted for" % (egress, unattributed, shortfall, spare))

            for data, where in positions.items():
                for position in where:
                    if position not in claimed:
                        report.fail("egress %d: unexpected frame at record %d (%d bytes)"
                                    % (egress, position, len(data)))
            self.mac_expected[egress]["tx"] = self._tx_counts(entries)

    def _account(self, ingress, egress, pair, placed, markers, end):
        """Missing copies must be discards or fall in a gap across a reset."""
        report = self.report
        strict = bool((self.strict_ports >> ingress) & 1)
        missing = explained = 0
        run = []
        previous = -1
        for (result, _), position in list(zip(pair, placed)) + [((None, None), end)]:
            if position is None:
                run.append(result)
                continue
            if run:
                missing += len(run)
                if any(previous < marker < position for marker in markers):
                    explained += len(run)
                elif strict:
                    report.fail("egress %d: %d copies from strict port %d missing, first "
                                "frame %d" % (egress, len(run), ingress, run[0].index))
                run = []
            previous = position
        delivered = len(pair) - missing
        report.passed += delivered
        discards = self.results.discards.get((ingress, egress), 0)
        if missing == 0 and discards == 0:
            return 0, 0
        if strict:
            report.check(discards == 0, "egress %d: %d discards from strict port %d"
                         % (egress, discards, ingress))
        report.check(discards <= missing, "egress %d from port %d: %d discards but %d "
                     "copies missing" % (egress, ingress, discards, missing))

        # Copies beyond the pair's own discards go to the unattributed ones
        below = max(0, missing - explained - discards)
        above = max(0, missing - discards)
        return below, above

    @staticmethod
    def _tx_counts(entries):
        # A frame cut by a transmit reset can be recorded after the reset's
        # marker, but it began before it and is not counted.
        frames = length = underruns = 0
        reset_ns = None
        for entry in entries:
            if isinstance(entry, Marker):
                if entry.kind == "tx_reset":
                    frames = length = underruns = 0
                    reset_ns = entry.time_ns
                continue
            if reset_ns is not None and entry.time_ns is not None and entry.time_ns < reset_ns:
                continue
            # A frame ended with TX_ER never sends its last byte, so only
            # TX_UNDERRUNS takes it (section 11.2)
            if entry.good:
                frames += 1
                length += len(entry.data)
            else:
                underruns += 1
        return {"frames": frames, "bytes": length, "underruns": underruns}

    # ---- counters and registers ---------------------------------------------
    def readback_values(self):
        values = {}
        for index, op in enumerate(self.case.ops["readback"]):
            if op.name != "log":
                continue
            record = self.results.log.get(("readback", index))
            if record is None:
                self.report.fail("readback operation %d has no logged value" % index)
                continue
            values[op.b] = record.value
        return values

    def check_counters(self):
        report = self.report
        values = self.readback_values()
        unread = 0
        receive = defaultdict(dict)
        for label, value in sorted(values.items()):
            kind, port, tenant, index, high = reg.split_label(label)
            if high:
                continue
            if kind == reg.LABEL_TENANT_COUNTER:
                full = value | ((values.get(label | 1, 0) & 0xF) << 32)
                expected = self.engine.ports[port].tenant_counters[tenant][index]
                report.check(full == expected, "port %d tenant %d %s: read %d, model %d"
                             % (port, tenant, fmt.TENANT_COUNTER_NAMES[index], full, expected))
            elif kind == reg.LABEL_PORT_COUNTER:
                expected = self.engine.ports[port].port_counters[tenant]
                report.check(value == expected, "port %d counter %s: read %d, model %d"
                             % (port, fmt.reason_name(tenant), value, expected))
            elif kind == reg.LABEL_CUTOFF:
                expected = int(tenant in self.engine.ports[port].cutoff)
                report.check((value & 1) == expected, "port %d tenant %d cut-off: read %d, "
                             "model %d" % (port, tenant, value & 1, expected))
            elif kind == reg.LABEL_MAC_COUNTER and index in RECEIVE_COUNTERS:
                receive[port][index] = value
            elif kind == reg.LABEL_MAC_COUNTER:
                expected = self.mac_counter(port, index)
                if expected is None:
                    unread += 1
                    continue
                report.check(value == expected & fmt.MAC_COUNTER_MASK,
                             "port %d %s: read %d, expected %d"
                             % (port, fmt.MAC_COUNTER_NAMES[index], value, expected))
            elif kind == reg.LABEL_REGISTER:
                address = (label >> 4) & 0xFF
                expected = self.registers.expected_register(address)
                if expected is not None:
                    report.check(value == expected, "register 0x%04x: read 0x%08x, model "
                                 "0x%08x" % (address, value, expected))
        for port, read in sorted(receive.items()):
            self.check_receive_counters(port, read)
        if unread:
            report.note("%d MAC counters had no expectation" % unread)

    def check_receive_counters(self, port, read):
        """Receive counters of a port, with every way of counting its cut frames.

        A cut frame is counted in RX_FIFO_DROPS as specified, and the frame
        that meets a core reset may instead be counted in both RX_FRAMES and
        RX_FIFO_DROPS or in neither (README known issue 13). A frame that ends
        within CUT_SLACK_NS of the reset may also be whole.
        """
        report = self.report
        expected = self.mac_expected[port]
        if expected.get("frames") is None:
            report.fail("port %d: receive counters read but not modelled" % port)
            return
        choices = []
        for length, edge in expected["cut"]:
            ways = [(0, 0, 1), (1, length, 1), (0, 0, 0)]
            if edge:
                ways.append((1, length, 0))
            choices.append(ways)

        def totals(picked):
            return {fmt.RX_FRAMES: expected["frames"] + sum(way[0] for way in picked),
                    fmt.RX_BYTES: expected["bytes"] + sum(way[1] for way in picked),
                    fmt.RX_FCS_ERRORS: expected["errors"],
                    fmt.RX_FIFO_DROPS: expected["drops"] + sum(way[2] for way in picked)}

        specified = totals([ways[0] for ways in choices])
        for picked in itertools.product(*choices):
            counts = totals(picked)
            if all(value == counts[index] & fmt.MAC_COUNTER_MASK
                   for index, value in read.items()):
                report.passed += len(read)
                if picked and any(way != ways[0] for way, ways in zip(picked, choices)):
                    report.note("port %d: a frame cut by a core reset counted as known "
                                "issue 13 allows" % port)
                return
        for index, value in sorted(read.items()):
            report.check(value == specified[index] & fmt.MAC_COUNTER_MASK,
                         "port %d %s: read %d, expected %d"
                         % (port, fmt.MAC_COUNTER_NAMES[index], value, specified[index]))
        if choices:
            report.fail("port %d: receive counters match no way of counting %d frames cut "
                        "by a core reset" % (port, len(choices)))

    def mac_counter(self, port, index):
        expected = self.mac_expected[port]
        tx = expected.get("tx")
        if index == fmt.RX_FRAMES:
            return expected.get("frames")
        if index == fmt.RX_BYTES:
            return expected.get("bytes")
        if index == fmt.RX_FCS_ERRORS:
            return expected.get("errors")
        if index == fmt.RX_FIFO_DROPS:
            return expected.get("drops")
        if index == fmt.LOST_CLOCK:
            return expected.get("lost")
        if tx is None:
            return None
        return {fmt.TX_FRAMES: tx["frames"], fmt.TX_BYTES: tx["bytes"],
                fmt.TX_UNDERRUNS: tx["underruns"]}[index]

    # ---- whole case ---------------------------------------------------------
    def run(self):
        self.replay_host()
        self.build_egress_index()
        for port in range(fmt.PORTS):
            self.run_port(port)
        if self.results is not None:
            self.check_egress()
            self.check_counters()
        return self.report
