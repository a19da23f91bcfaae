from ingress_model.cells import last_cell
from ingress_model.output import OutputTagger


def test_tags_track_start_per_port_and_class():
    tagger = OutputTagger()
    middle = bytes(32)
    end, meta = last_cell(bytes(range(1, 6)), False)
    sequence = [
        (0, 1, middle, 0),
        (0, 2, middle, 0),
        (1, 1, middle, 0),
        (0, 1, end, meta),
        (0, 2, middle, 1),
        (0, 1, middle, 0),
    ]
    tags = [tagger.tag(*cell) for cell in sequence]
    assert [tag["sop"] for tag in tags] == [1, 1, 1, 0, 0, 1]
    assert [tag["eop"] for tag in tags] == [0, 0, 0, 1, 1, 0]
    assert [tag["bytes"] for tag in tags] == [31, 31, 31, 4, 31, 31]
    assert tags[3]["data"][31] == 4


def test_error_from_metadata_and_from_byte_31():
    tagger = OutputTagger()
    assert tagger.tag(0, 0, bytes(32), 2)["err"] == 1
    data, meta = last_cell(bytes(31), True)
    tag = tagger.tag(0, 0, data, meta)
    assert (tag["sop"], tag["eop"], tag["bytes"], tag["err"]) == (1, 1, 30, 1)
    assert tagger.tag(0, 0, bytes(32), 1)["err"] == 0


def test_idle_outputs_are_zero():
    idle = OutputTagger.idle()
    assert idle["valid"] == 0
    assert not any(value for key, value in idle.items() if key != "data")
    assert idle["data"] == bytes(32)
