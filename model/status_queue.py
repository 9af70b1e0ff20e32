"""Status queue depth search"""

LATENCY = 13
CONTROLLER_DELAYS = (0, 3, 12, 20, None)

# Beats
NONE = "-"
SAMPLE = "sample"
SINGLE = "single"           # configuration beat with tlast on the command beat
COMMAND = "command"
DECODER_REPLY = "argument with reply"
DECODER_QUIET = "argument without reply"
BREAK = "sample in a packet"


def controller_beat(delay):
    return "controller argument, reply at r + %s" % delay if delay is not None else "controller argument, no reply"


def search(update_statuses=1, beats_allowed=None, delays=CONTROLLER_DELAYS, cap=16):
    """Return the most places that one edge needs, and the beats of an input
    that needs them, edge by edge, with '+U' where the update's status is
    raised. Every state after an edge is kept once, so the walk ends."""
    allowed = set(beats_allowed) if beats_allowed is not None else None

    def ok(beat):
        return allowed is None or beat in allowed

    # State after an edge:
    # slot_in: edges to the next edge at which a beat can be taken (1: the next one; 0: a reply waits)
    # outs: samples loaded at the next LATENCY edges, bit 0 the next edge
    # rx, up: a decoder's and a controller's or the update's status raised at this edge
    # count, second: packets in the queue, and whether the head's data word is next
    # due: a decoder reply is due at the next edge
    # held, raised: a decoder reply is kept; the controller raised its reply at this edge
    # owe, reply: edges left in the controller's owed time, and whether it ends with a reply
    # open_: a packet is open; left, late: update statuses left, and one moved to the next edge
    start = (1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, update_statuses, 0)
    parent = {start: None}
    frontier = [start]
    worst, worst_state = 0, start
    while frontier:
        following = []
        for state in frontier:
            (slot_in, outs, rx, up, count, second, due, held, raised, owe, reply, open_, left, late) = state
            need = count + rx + up
            if need > worst:
                worst, worst_state = need, state
            # Queue at this edge
            sending = not (outs & 1) and count > 0
            count2 = count + rx + up
            second2 = second
            if sending:
                if second:
                    count2 -= 1
                second2 = 1 - second
            count2 = min(count2, cap)
            outs2 = outs >> 1
            # Controller
            raises = owe == 1 and reply
            owe2 = max(owe - 1, 0)
            reply2 = reply if owe2 else 0
            # Decoder
            rx2, held2, release = 0, held, False
            if due:
                if owe >= 1:
                    held2 = 1
                else:
                    rx2 = 1
            if held and raised:
                rx2, held2, release = 1, 0, True
            slot = slot_in == 1
            if slot:
                beats = [NONE]
                if not open_:
                    beats += [b for b in (SAMPLE, SINGLE, COMMAND) if ok(b)]
                else:
                    beats += [b for b in (DECODER_REPLY, DECODER_QUIET, BREAK) if ok(b)]
                    if owe2 == 0:
                        beats += [controller_beat(d) for d in delays if ok(controller_beat(d))]
            else:
                beats = [None]
            for beat in beats:
                for update in ([0, 1] if left and not late else [0]):
                    outs3, open3, due3, owe3, reply3 = outs2, open_, 0, owe2, reply2
                    if beat == SAMPLE:
                        outs3 |= 1 << (LATENCY - 1)
                    elif beat == SINGLE:
                        due3 = 1
                    elif beat == COMMAND:
                        open3 = 1
                    elif beat == BREAK:
                        outs3 |= 1 << (LATENCY - 1)
                        due3, open3 = 1, 0
                    elif beat == DECODER_REPLY:
                        due3, open3 = 1, 0
                    elif beat == DECODER_QUIET:
                        open3 = 0
                    elif beat is not None and beat.startswith("controller"):
                        open3 = 0
                        delay = beat.rsplit(" ", 1)[-1]
                        owe3, reply3 = (3, 0) if beat.endswith("no reply") else (3 + int(delay), 1)
                    if slot:
                        slot_in2 = 4 if beat.startswith("controller") else 2
                    elif slot_in > 1:
                        slot_in2 = slot_in - 1
                    else:
                        slot_in2 = slot_in
                    if held2 and not held:
                        slot_in2 = 0
                    if release:
                        slot_in2 = 1
                    up2, left2, late2 = 0, left, 0
                    if raises or late:
                        up2 = 1
                    if update:
                        left2 = left - 1
                        if raises:
                            late2 = 1
                        else:
                            up2 = 1
                    nxt = (slot_in2, outs3, rx2, up2, count2, second2, due3, held2, 1 if raises else 0,
                           owe3, reply3, open3, left2, late2)
                    if nxt not in parent:
                        parent[nxt] = (state, beat, update)
                        following.append(nxt)
        frontier = following
    witness = []
    state = worst_state
    while parent[state]:
        state, beat, update = parent[state]
        witness.append((beat or "") + (" +U" if update else ""))
    witness.reverse()
    return worst, witness


def places_in_patch(text):
    """The number of places that the status queue patch gives the RTL."""
    import re
    found = re.findall(r"^\+\s*localparam int PLACES = (\d+);", text, re.M)
    if len(found) != 1:
        raise ValueError("the patch gives PLACES %d times, not once" % len(found))
    return int(found[0])


if __name__ == "__main__":
    places, witness = search()
    print("places needed: %d" % places)
    for edge, beat in enumerate(witness, 1):
        if beat:
            print("%3d  %s" % (edge, beat))
