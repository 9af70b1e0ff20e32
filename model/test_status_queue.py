# Status queue depth: the search over legal input, and the RTL patch's depth

import os

import pytest

from status_queue import (BREAK, COMMAND, DECODER_QUIET, DECODER_REPLY, NONE, SAMPLE, SINGLE,
                          controller_beat, places_in_patch, search)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PATCH = os.path.join(ROOT, "eco", "status.patch")
PACKETS = (NONE, SAMPLE, COMMAND, DECODER_REPLY, DECODER_QUIET) + tuple(
    controller_beat(d) for d in (0, 3, 12, 20, None))


def test_any_legal_input_needs_six_places():
    places, witness = search()
    assert places == 6
    # A REVERT's SET_DONE and a decoder reply kept behind it, then a single beat at every slot, and the update's
    # status raised with one of their CMD_ERRORs
    assert controller_beat(12) in witness
    assert witness[-1].endswith("+U")


def test_without_the_update_status_five_places():
    assert search(update_statuses=0)[0] == 5


def test_single_beats_after_samples_five_places():
    # The input with no command for the update controller: samples, then a single beat at every slot
    places, witness = search(beats_allowed=(NONE, SAMPLE, SINGLE))
    assert places == 5
    assert SINGLE in witness and SAMPLE in witness


def test_well_formed_packets_three_places():
    assert search(beats_allowed=PACKETS)[0] == 3
    assert search(update_statuses=0, beats_allowed=PACKETS)[0] == 2


def test_broken_packets_count():
    # A sample inside a packet breaks it with a CMD_ERROR of its own
    assert search(beats_allowed=PACKETS + (BREAK,))[0] >= 3


def test_patch_gives_the_places_found():
    with open(PATCH) as patch:
        text = patch.read()
    assert places_in_patch(text) == search()[0]


def test_patch_check_fails_on_a_smaller_queue():
    with open(PATCH) as patch:
        text = patch.read()
    smaller = text.replace("localparam int PLACES = 6;", "localparam int PLACES = 5;")
    assert smaller != text
    assert places_in_patch(smaller) != search()[0]
    with pytest.raises(ValueError):
        places_in_patch(text.replace("localparam int PLACES = 6;", ""))
