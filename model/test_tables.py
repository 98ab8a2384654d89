"""The constant tables typed into the RTL against the specification's formulas."""

import math
import re
from pathlib import Path

import pytest

RTL = Path(__file__).resolve().parent.parent / "rtl"

ITEM = re.compile(r"^\s*\d+'d(\d+)\s*:\s*(begin\b.*?\bend\b|[^;]*;)", re.S | re.M)
ASSIGNMENT = re.compile(r"(\w+)\s*=\s*(-?)\s*\d+'s?d(\d+)\s*;")


def spec_round(value):
    return math.floor(value + 0.5)


def case_table(text, selector, names):
    """{item: {name: value}} of the case statement on selector; a name that an item leaves out is zero."""
    block = re.search(rf"\bcase\s*\(\s*{selector}\s*\)(.*?)\bendcase\b", text, re.S)
    if block is None:
        raise ValueError(f"no case statement on {selector}")
    table = {}
    for match in ITEM.finditer(block.group(1)):
        index = int(match.group(1))
        if index in table:
            raise ValueError(f"case item {index} appears twice")
        values = dict.fromkeys(names, 0)
        for name, sign, digits in ASSIGNMENT.findall(match.group(2)):
            if name not in values:
                raise ValueError(f"case item {index} assigns {name}")
            values[name] = -int(digits) if sign else int(digits)
        table[index] = values
    return table


def mismatches(table, expected):
    """Lines for every expected entry that is missing or differs."""
    found = []
    for index, values in sorted(expected.items()):
        if index not in table:
            found.append(f"entry {index} missing")
        elif table[index] != values:
            found.append(f"entry {index} is {table[index]}, expected {values}")
    return found


# Formulas of the specification

def taper_expected():
    """w[n] for n = 0 to 31; the second half mirrors the first."""
    return {n: {"taper": spec_round(256 * (0.5 - 0.5 * math.cos(2 * math.pi * (n + 0.5) / 64)))}
            for n in range(32)}


def twiddle_exponents():
    """Exponents met by the two multipliers in the index split."""
    first = {n3 * (k1 + 2 * k2) for n3 in range(16) for k1 in (0, 1) for k2 in (0, 1)}
    second = {4 * m3 * (q1 + 2 * q2) for m3 in range(4) for q1 in (0, 1) for q2 in (0, 1)}
    return first | second


def twiddle_expected():
    return {m: {"cos_value": spec_round(16384 * math.cos(2 * math.pi * m / 64)),
                "sin_value": spec_round(-16384 * math.sin(2 * math.pi * m / 64))}
            for m in twiddle_exponents()}


def rotation_expected():
    return {m: {"cos_value": spec_round(127 * math.cos(2 * math.pi * m / 64)),
                "sin_value": spec_round(127 * math.sin(2 * math.pi * m / 64))}
            for m in range(64)}


TABLES = {
    "taper": ("trk_window.sv", "taper_index", ["taper"], taper_expected),
    "twiddle": ("trk_fft_twiddle.sv", "exponent", ["cos_value", "sin_value"], twiddle_expected),
    "rotation": ("trk_lane_table.sv", "index", ["cos_value", "sin_value"], rotation_expected),
}


def read_table(name, text=None):
    file_name, selector, names, _ = TABLES[name]
    return case_table(text if text is not None else (RTL / file_name).read_text(), selector, names)


# Tests

@pytest.mark.parametrize("name", TABLES)
def test_table_matches_formula(name):
    expected = TABLES[name][-1]
    assert mismatches(read_table(name), expected()) == []


@pytest.mark.parametrize("name", TABLES)
def test_table_has_no_extra_entries(name):
    expected = TABLES[name][-1]
    assert set(read_table(name)) <= set(expected())


# Each check must catch an altered copy of its file.
ALTERATIONS = {
    "taper": ("5'd17: taper = 9'd147;", "5'd17: taper = 9'd148;"),
    "twiddle": ("6'd2: begin\n        cos_value = 16'sd16069;", "6'd2: begin\n        cos_value = 16'sd16096;"),
    "rotation": ("6'd4: begin\n        cos_value = 8'sd117;", "6'd4: begin\n        cos_value = 8'sd118;"),
}


@pytest.mark.parametrize("name", TABLES)
def test_altered_copy_is_caught(name):
    file_name, _, _, expected = TABLES[name]
    text = (RTL / file_name).read_text()
    original, altered = ALTERATIONS[name]
    assert text.count(original) == 1
    found = mismatches(read_table(name, text.replace(original, altered)), expected())
    assert len(found) == 1


def test_missing_entry_is_caught():
    text = (RTL / "trk_lane_table.sv").read_text()
    altered = re.sub(r"6'd40: begin.*?end\n", "", text, count=1, flags=re.S)
    assert altered != text
    assert mismatches(read_table("rotation", altered), rotation_expected()) == ["entry 40 missing"]
