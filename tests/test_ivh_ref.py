import glob
import json
import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "model"))

import ivh_ref  # noqa: E402

CASES = sorted(glob.glob(os.path.join(os.path.dirname(__file__), "cases", "ref_*.json")))


def observed(result, key):
    if key.startswith("agent") and key.endswith("_seqs"):
        return [flit["seq"] for flit in result["deliveries"][int(key[5])]]
    if key.startswith("agent") and key.endswith("_matches"):
        return [flit["match"] for flit in result["deliveries"][int(key[5])]]
    if key.startswith("agent") and key.endswith("_optional"):
        return [flit["seq"] for flit in result["deliveries"][int(key[5])] if flit.get("optional")]
    return result[key]


@pytest.mark.parametrize("path", CASES, ids=[os.path.basename(path) for path in CASES])
def test_case(path):
    with open(path) as handle:
        case = json.load(handle)
    result = ivh_ref.run(case["events"])
    for key, value in case["expect"].items():
        assert observed(result, key) == value, key


def test_cases_exist():
    assert len(CASES) >= 5


def test_wrap_with_sync_in_flight():
    events = [{"event": "inv", "payload": number} for number in range(65535)]
    events.append({"event": "sync", "tag": 1})
    events += [{"event": "inv", "payload": 7}, {"event": "inv", "payload": 8}]
    events.append({"event": "sync", "tag": 2})
    result = ivh_ref.run(events)
    assert result["completions"] == []
    assert [flit["seq"] for flit in result["deliveries"][6][-3:]] == [65534, 65535, 0]
    outstanding = ivh_ref.run(events + [{"event": "ack_all"}])
    assert outstanding["completions"] == [{"stamp": 65534, "tag": 1}, {"stamp": 0, "tag": 2}]


def test_order_compare():
    assert ivh_ref.at_or_before(65535, 0)
    assert not ivh_ref.at_or_before(0, 65535)
    assert ivh_ref.at_or_before(5, 5)
    assert ivh_ref.at_or_before(65530, 10)
    assert not ivh_ref.at_or_before(10, 65530)


def test_ingress_held_while_draining():
    events = [{"event": "inv", "payload": 1}, {"event": "isolate", "value": True}, {"event": "inv", "payload": 2}]
    with pytest.raises(ValueError):
        ivh_ref.run(events)


def test_stop_acknowledges_in_order():
    events = [{"event": "inv", "payload": 1}, {"event": "inv", "payload": 2},
              {"event": "sync", "tag": 5}, {"event": "ack", "stop": 4, "seq": 1}]
    result = ivh_ref.run(events)
    assert result["ack_errors"][4] == 1
    assert result["waiting_syncs"] == [{"stamp": 1, "tag": 5}]
