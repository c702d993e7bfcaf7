# =============================================================================
#  test_engine.py : engine API, responder client and tool against stand-ins
# =============================================================================

import json
import os

import pytest

from dci_model.records import pack, read_trace_file
from dci_host import engine as api
from dci_host import registers as regs
from dci_host.engine import Engine, EngineError, EngineTimeout, LostCommand
from dci_host.link import CosimLink
from dci_host.responder import ResponderControl, ResponderError
from dci_host import tool
from fake_cosim import NANOSECOND, FakeCosim, FakeResponder, socket_folder

MICROSECOND = 1000 * NANOSECOND
KEY = 0x00010002


@pytest.fixture
def cosim():
    server = FakeCosim(os.path.join(socket_folder(), "cosim.sock"))
    yield server
    server.close()


@pytest.fixture
def responder():
    server = FakeResponder(os.path.join(socket_folder(), "control.sock"))
    yield server
    server.close()


@pytest.fixture
def engine(cosim):
    device = Engine(CosimLink(cosim.path), timeout_us=200)
    device.open()
    yield device
    device.link.close()


def trace_values():
    # four ports up, then five bindings from reset at 8 contexts
    keys = [3 + 7 * index for index in range(5)]
    values = [pack("LINK", 1, port=port, up=1, cause=4) for port in range(4)]
    values += [pack("BIND", 10 + index, descriptor=index, key=keys[index], context=index,
                    port=index % 4, generation=1) for index in range(5)]
    values += [pack("ENQUEUE", 20 + index, descriptor=index, context=index, count=1)
               for index in range(5)]
    return values


def ring_values(count):
    return [pack("ENQUEUE", 100 + index, descriptor=index, context=index % 8, count=1)
            for index in range(count)]


def write_over_time(cosim, count, every_ns=200):
    cosim.trace_records = ring_values(count)
    cosim.trace_times = [index * every_ns * NANOSECOND for index in range(count)]
    cosim.trace_ring = 16

# -----------------------------------------------------------------------------
#  Registers
# -----------------------------------------------------------------------------

def test_open_reads_the_configuration(engine):
    assert engine.configuration == 0x00100008
    assert (engine.descriptors, engine.contexts) == (16, 8)
    assert engine.credits == 16


def test_registers_by_name_and_address(engine, cosim):
    engine.write_register("IDLE_TIME", 25)
    assert engine.read_register("idle_time") == 25
    assert engine.read_register(0x0005) == 25
    assert engine.read_register("0x5") == 25
    status = engine.status()
    assert status["CONFIGURATION"] == 0x00100008 and status["STATUS"] == 0xFF
    with pytest.raises(ValueError, match="unknown register"):
        engine.read_register("NO_SUCH")


def test_trace_counts_by_name(engine, cosim):
    assert (regs.address_of("TRACE_WRITTEN"), regs.address_of("TRACE_PEAK")) == (0x0014, 0x0015)
    assert regs.decode("TRACE_STATUS", 0x0002_0123) == {"unread": 0x123, "triggered": 0, "full": 1,
                                                        "snapshot": 0}
    cosim.trace_records = trace_values()
    engine.arm_trace()
    status = engine.status()
    assert status["TRACE_WRITTEN"] == 14 and status["TRACE_PEAK"] == 14
    assert status["TRACE_STATUS"] & 0x1FFF == 14


def test_configure_writes_and_confirms(engine, cosim):
    engine.configure(enable=True, ports=0x5, idle_us=30, retransmit_us=50, retry_limit=6,
                     source_address=0x0200_1122_3344, destination_prefix=0x02000009)
    registers = cosim.engine.registers
    assert registers[0x0002] == 0x51 and registers[0x0005] == 30
    assert registers[0x0006] == 50 and registers[0x0007] == 6
    assert registers[0x0009] == 0x0200 and registers[0x000A] == 0x11223344
    assert registers[0x0008] == 0x02000009

# -----------------------------------------------------------------------------
#  Work requests
# -----------------------------------------------------------------------------

def test_posts_complete_by_tag_with_status(engine, cosim):
    cosim.fail_keys = {0x00010009}
    for tag, key in ((1, KEY), (2, 0x00010009), (3, KEY)):
        engine.post(tag, key, 0x100, 64, 0x2000)
    engine.doorbell()
    engine.wait()
    assert [engine.outcome(tag) for tag in (1, 2, 3)] == ["delivered", "failed", "delivered"]
    assert engine.summary() == {"delivered": 2, "failed": 1}


def test_never_more_posted_than_credits(engine, cosim):
    # 16 descriptors and 60 requests, a doorbell after every fourth
    for tag in range(60):
        engine.post(tag, KEY + tag, 0, 128, 0)
        assert engine.outstanding <= 16
        if tag % 4 == 3:
            engine.doorbell()
    engine.wait()
    assert cosim.rejected == 0
    assert engine.summary() == {"delivered": 60}


def test_rejected_completion_reported_by_tag(engine, cosim):
    # four descriptors held by another program while CREDITS reads four too
    # high, so the engine rejects what does not fit
    cosim.engine.stored = 4
    cosim.credit_bias = 4
    engine._credits_refresh()
    for tag in range(16):
        engine.post(tag, KEY, 0, 64, 0)
    engine.doorbell()
    engine.wait()
    assert engine.summary() == {"delivered": 12, "rejected": 4}
    assert cosim.rejected == 4
    assert [engine.outcome(tag) for tag in range(12, 16)] == ["rejected"] * 4


def test_busy_tag_is_refused(engine):
    engine.post(7, KEY, 0, 64, 0)
    with pytest.raises(EngineError, match="tag 7 is still posted"):
        engine.post(7, KEY, 0, 64, 0)


def test_bad_request_field_sends_nothing(engine, cosim):
    sent = len(cosim.messages)
    with pytest.raises(ValueError, match="length 0"):
        engine.post(1, KEY, 0, 0, 0)
    assert len(cosim.messages) == sent

# -----------------------------------------------------------------------------
#  Host memory
# -----------------------------------------------------------------------------

def test_load_and_read_back_in_chunks(engine, cosim):
    data = bytes(index * 7 & 0xFF for index in range(10_004))
    loaded = engine.load(0x4000, data, verify=True)
    assert loaded == 10_016
    assert cosim.engine.memory[0x4000] == int.from_bytes(data[:4], "big")
    assert engine.read_memory(0x4000, 10_004) == data


def test_memory_read_cut_by_an_sdram_reset_is_read_again(engine, cosim):
    engine.load(0, bytes(range(64)))
    cosim.memory_read_failures = 1
    assert engine.read_memory(0, 64) == bytes(range(64))
    assert cosim.memory_read_failures == 0

# -----------------------------------------------------------------------------
#  Bridge sessions
# -----------------------------------------------------------------------------

def test_commands_cut_at_the_link_are_lost_and_the_doorbell_rung_again(engine, cosim):
    engine.post(1, KEY, 0, 64, 0)
    engine.write_register("DOMAIN_RESET", 0x4)
    for tag in (2, 3):
        engine.post(tag, KEY, 0, 64, 0)
    engine.doorbell()
    engine.wait()
    assert [engine.outcome(tag) for tag in (1, 2, 3)] == ["delivered", "lost", "lost"]
    assert any("bridge session 2" in note for note in engine.events)
    assert engine.credits == 16

    # the tags are free again and complete in the new session
    engine.post(2, KEY, 0, 64, 0)
    engine.doorbell()
    engine.wait()
    assert engine.outcome(2) == "delivered"


def test_register_read_in_flight_is_lost_and_its_late_answer_dropped(engine, cosim):
    cosim.pulse_before_opcode = 0x2
    with pytest.raises(LostCommand, match="read of TRACE_STATUS"):
        engine.read_register("TRACE_STATUS")
    assert engine.read_register("ID") == 0x0DC10001
    assert engine.stale_groups == 1


def test_completion_lost_in_the_bridge_is_resolved_after_a_drain(engine, cosim):
    cosim.swallow_tags = {2}
    for tag in range(4):
        engine.post(tag, KEY, 0, 64, 0)
    engine.doorbell()
    engine.run(8)
    cosim.bridge_pulse()
    engine.wait()
    assert [engine.outcome(tag) for tag in range(4)] == ["delivered", "delivered", "lost",
                                                          "delivered"]


def test_every_tag_accounted_through_pulses_in_traffic(engine, cosim):
    tags = list(range(48))
    for tag in tags:
        if tag in (10, 30):
            cosim.at(cosim.time + 300 * NANOSECOND, cosim.bridge_pulse)
        engine.post(tag, KEY + tag, 0, 64, 0)
        engine.doorbell()
    engine.wait()
    outcomes = [engine.outcome(tag) for tag in tags]
    assert set(outcomes) <= {"delivered", "lost"}
    assert outcomes.count("delivered") == len({post[0] for post in cosim.posts})
    assert cosim.rejected == 0

# -----------------------------------------------------------------------------
#  Core reset
# -----------------------------------------------------------------------------

def test_reset_voids_outstanding_tags_and_tells_the_responder(cosim, responder):
    engine = Engine(CosimLink(cosim.path), ResponderControl(responder.listener.getsockname()),
                    timeout_us=200)
    engine.open()
    for tag in range(5):
        engine.post(tag, KEY, 0, 64, 0)
    engine.reset()
    assert [engine.outcome(tag) for tag in range(5)] == ["void"] * 5
    assert responder.lines == ["forget"]
    assert engine.credits == 16 and engine.core_resets == 1

    # a later post of the same tag is its own request
    engine.post(3, KEY, 0, 64, 0)
    engine.doorbell()
    engine.wait()
    assert engine.outcome(3) == "delivered"
    assert [request.outcome for request in engine.requests if request.tag == 3] == ["void",
                                                                                   "delivered"]


def test_reset_without_the_core_bit_times_out(engine, cosim):
    cosim.core_bit = False
    with pytest.raises(EngineTimeout, match="core reset"):
        engine.reset(timeout_us=20)


def test_core_reset_by_pin(engine, cosim):
    engine.post(1, KEY, 0, 64, 0)
    engine.run(1)
    engine.post(2, KEY, 0, 64, 0)
    engine.reset(by_pin=True)
    assert [engine.outcome(1), engine.outcome(2)] == ["void", "lost"]
    assert engine.requests[1].note == "cut at the link"


def test_core_reset_seen_through_a_restored_register(engine, cosim):
    engine.configure(idle_us=33)
    engine.post(1, KEY, 0, 64, 0)
    engine.run(2)
    cosim.core_reset()
    engine.run(5)
    assert engine.outcome(1) == "void"
    assert any("IDLE_TIME reads its reset value" in note for note in engine.events)

# -----------------------------------------------------------------------------
#  Trace
# -----------------------------------------------------------------------------

def test_trace_read_back_and_replayed(engine, cosim, tmp_path):
    cosim.trace_records = trace_values()
    engine.arm_trace(classes=0x3F, trigger="arm")
    path = tmp_path / "trace.txt"
    result = engine.read_trace(str(path), chunk=4)
    assert result.values == trace_values() and result.complete
    records, configuration = read_trace_file(path)
    assert configuration == 0x00100008 and len(records) == 14
    replayed = api.replay_trace(str(path), from_reset=True)
    assert replayed.passed and replayed.complete, replayed.message


def test_trace_read_cut_leaves_a_gap_that_replay_reports(engine, cosim, tmp_path):
    cosim.trace_records = trace_values()
    engine.arm_trace()
    cosim.pulse_after_trace_words = 17 + 5
    path = tmp_path / "trace.txt"
    result = engine.read_trace(str(path), chunk=4)
    assert not result.complete
    (gap,) = result.gaps
    assert (gap.after, gap.records) == (4, 4)
    assert len(result.values) == 10
    text = path.read_text()
    assert "# gap after record 4: 4 records missing" in text

    replayed = api.replay_trace(str(path), from_reset=True)
    assert replayed.passed and not replayed.complete
    assert (replayed.replayed, replayed.skipped) == (4, 6)


def test_trace_group_kept_whole_across_a_pulse_is_taken(engine, cosim, tmp_path):
    cosim.trace_records = trace_values()
    engine.arm_trace()
    cosim.pulse_before_opcode = 0x7
    result = engine.read_trace(str(tmp_path / "trace.txt"), chunk=4)
    assert result.complete and result.values == trace_values()


def test_trace_followed_while_written_never_fills(engine, cosim, tmp_path):
    write_over_time(cosim, 60)
    engine.arm_trace()
    engine.follow_trace(chunk=8, poll_us=1)
    engine.run(20)
    assert len(engine.capture.values) > 16
    result = engine.read_trace(str(tmp_path / "trace.txt"))
    assert result.values == ring_values(60) and result.whole, result.faults
    assert (result.written, result.full) == (60, False) and result.peak <= 16
    assert "60 written, at most" in (tmp_path / "trace.txt").read_text()


def test_trace_not_followed_fills_its_ring(engine, cosim, tmp_path):
    write_over_time(cosim, 60)
    engine.arm_trace()
    engine.run(20)
    result = engine.read_trace(str(tmp_path / "trace.txt"))
    assert result.values == ring_values(16) and result.full and not result.whole
    assert (result.written, result.peak) == (16, 16)
    assert any("filled its ring" in fault for fault in result.faults)


def test_followed_read_cut_leaves_a_gap_sized_by_the_write_count(engine, cosim, tmp_path):
    write_over_time(cosim, 60)
    engine.arm_trace()
    engine.follow_trace(chunk=8, poll_us=1)
    cosim.pulse_after_trace_words = 5
    engine.run(20)
    result = engine.read_trace(str(tmp_path / "trace.txt"))
    (gap,) = result.gaps
    assert "during a trace read" in gap.reason and gap.records == 60 - len(result.values) > 0
    assert result.values[:gap.after] == ring_values(gap.after) and not result.whole


def test_record_missing_from_the_readback_is_reported(engine, cosim, tmp_path):
    write_over_time(cosim, 60)
    cosim.trace_skip_after = 20
    engine.arm_trace()
    engine.follow_trace(chunk=8, poll_us=1)
    engine.run(20)
    result = engine.read_trace(str(tmp_path / "trace.txt"))
    assert len(result.values) == 59 and not result.full
    assert [(gap.after, gap.reason) for gap in result.gaps] == \
        [(0, "59 records read back of the 60 of TRACE_WRITTEN")]
    assert "59 records read, TRACE_WRITTEN 60" in result.faults


def test_follow_without_a_capture_is_refused(engine):
    with pytest.raises(EngineError, match="no trace capture"):
        engine.follow_trace()


def test_replay_of_a_bad_trace_fails(tmp_path):
    path = tmp_path / "bad.txt"
    values = trace_values()
    values[5] = pack("BIND", 11, descriptor=1, key=0x501, context=7, port=1, generation=1)
    path.write_text("# configuration 0x00100008\n"
                    + "".join(f"{value:027x}\n" for value in values))
    result = api.replay_trace(str(path), from_reset=True)
    assert not result.passed and "line 7" in result.message

# -----------------------------------------------------------------------------
#  Responder client
# -----------------------------------------------------------------------------

def test_responder_commands(responder):
    control = ResponderControl(responder.listener.getsockname())
    assert control.counters() == {"connect": 3, "data": 7, "bytes": 256}
    assert control.keys() == 2
    assert control.key(0x10002) == {"binding": 5, "expected": 3, "bytes": 4096, "port": 1}
    assert control.key(0x10009) is None
    assert control.read(1, 0x100, 4) == [1, 2, None, 255]
    control.rule(2, "delay:500", "DATA", 3)
    control.clear_rules()
    with pytest.raises(ResponderError, match="port 9 out of range"):
        control.command("set 9 drop 5")
    with pytest.raises(ResponderError, match="unknown action"):
        control.rule(0, "mangle", "DATA", 1)
    assert responder.lines[-3:] == ["rule 2 delay:500 DATA 3", "clear-rules", "set 9 drop 5"]

# -----------------------------------------------------------------------------
#  Tool
# -----------------------------------------------------------------------------

def run_tool(cosim, *arguments):
    return tool.main(["--cosim", cosim.path, "--timeout-us", "200", *arguments])


def test_tool_status_read_write(cosim, capsys):
    assert run_tool(cosim, "write", "RETRY_LIMIT", "9") == 0
    assert run_tool(cosim, "read", "RETRY_LIMIT") == 0
    assert run_tool(cosim, "status") == 0
    output = capsys.readouterr().out
    assert "RETRY_LIMIT" in output and "0x00000009" in output
    assert "contexts=8" in output


def test_tool_write_of_the_bridge_bit(cosim):
    assert run_tool(cosim, "write", "DOMAIN_RESET", "4") == 0
    assert cosim.session == 2


def test_tool_load_and_post(cosim, tmp_path, capsys):
    payload = tmp_path / "payload.bin"
    payload.write_bytes(bytes(range(256)))
    assert run_tool(cosim, "load", "0x1000", "--file", str(payload)) == 0
    assert cosim.engine.memory[0x1000] == 0x00010203
    assert run_tool(cosim, "post", "--tag", "5", "--key", "0x10002", "--host-address", "0x1000",
                    "--length", "256", "--remote-address", "0x8000") == 0
    assert "tag 5: delivered" in capsys.readouterr().out


def test_tool_workload_list(cosim, tmp_path, capsys):
    workload = {"buffers": [{"host_address": 0, "pattern": "address", "length": 4096}],
                "requests": [{"key": "0x00010002", "host_address": 0, "length": 1024,
                              "remote_address": 0},
                             {"tag": 9, "key": "0x00010003", "host_address": 1024,
                              "length": 64, "remote_address": 0x100}]}
    path = tmp_path / "list.json"
    path.write_text(json.dumps(workload))
    assert run_tool(cosim, "run", str(path)) == 0
    output = capsys.readouterr().out
    assert "2 requests: 2 delivered" in output
    assert [post[0] for post in cosim.posts] == [0, 9]
    assert cosim.engine.memory[1024] == 1024


def test_tool_workload_generator(cosim, tmp_path, capsys):
    workload = {"generator": {"targets": 8, "size": [[64, 3], [1024, 1]], "count": 40,
                              "rate": 2_000_000, "seed": 3}}
    path = tmp_path / "generator.json"
    path.write_text(json.dumps(workload))
    assert run_tool(cosim, "run", str(path)) == 0
    output = capsys.readouterr().out
    assert "40 requests: 40 delivered" in output
    lengths = {post[3] for post in cosim.posts}
    assert lengths == {64, 1024}
    assert len({post[1] for post in cosim.posts}) <= 8


def test_tool_workload_errors(cosim, tmp_path, capsys):
    path = tmp_path / "broken.json"
    path.write_text(json.dumps({"generator": {"targets": 0, "size": 64, "count": 1}}))
    assert run_tool(cosim, "run", str(path)) == 1
    assert "targets" in capsys.readouterr().err


def test_tool_trace_and_replay(cosim, tmp_path, capsys):
    cosim.trace_records = trace_values()
    path = tmp_path / "trace.txt"
    assert run_tool(cosim, "trace", "arm", "--classes", "binding,queue,link") == 0
    assert cosim.engine.registers[0x0010] == 0x000B0001
    assert run_tool(cosim, "trace", "read", str(path)) == 0
    assert tool.main(["replay", str(path), "--from-reset"]) == 0
    assert "replay: PASS" in capsys.readouterr().out

    lines = path.read_text().splitlines()
    lines.insert(8, "# gap after record 6: 2 records missing, a test")
    path.write_text("\n".join(lines) + "\n")
    assert tool.main(["replay", str(path), "--from-reset"]) == 2
    assert "INCOMPLETE" in capsys.readouterr().out


def test_tool_reset_sends_forget(cosim, responder, capsys):
    assert tool.main(["--cosim", cosim.path, "--responder", responder.listener.getsockname(),
                      "--timeout-us", "200", "reset"]) == 0
    assert responder.lines == ["forget"]


def test_tool_reports_a_missing_harness(tmp_path, capsys):
    assert tool.main(["--cosim", str(tmp_path / "absent.sock"), "status"]) == 1
    assert "cannot connect" in capsys.readouterr().err
