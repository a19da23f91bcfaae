import pytest

from ingress_model.throughput import (
    MacSource,
    Settings,
    ThroughputModel,
    aligned,
    full_rate,
    random_frames,
    reset_carves,
    single_port,
)


@pytest.fixture(scope="module")
def full():
    return full_rate()


def test_full_rate_window(full):
    window, _ = full
    start, end = window.window
    assert end - start >= 2000
    assert window.reads_permille == 1000.0
    assert window.writes_permille >= 1470.0
    assert window.lost_words == 0
    assert window.urgent_loss == 0


def test_full_rate_buffer_full(full):
    _, buffer_full = full
    assert buffer_full.reads_permille == 1000.0
    assert buffer_full.lost_words == 0
    assert buffer_full.tail_drops > 0


@pytest.mark.parametrize("frame_bytes", [64, 65])
def test_aligned_runs(frame_bytes):
    report = aligned(frame_bytes)
    assert report.reads_permille >= 999.0
    assert report.lost_words == 0


def test_single_port():
    assert single_port().reads_permille == 1000.0


def test_descriptor_fifo_never_exceeds_its_depth():
    sources = [MacSource(random_frames(port, 4), gaps=True) for port in range(8)]
    model = ThroughputModel(reset_carves(), sources, Settings())
    for _ in range(3000):
        model.step()
        for port, fifo in enumerate(model.descriptors):
            pending = sum(1 for entries in model.arrivals.values() for entry in entries if entry[0] == port)
            returning = sum(1 for entries in model.credits_due.values() for entry in entries if entry[0] == port)
            assert len(fifo) <= 8
            assert len(fifo) + pending + returning + model.ports[port].credits == 8
