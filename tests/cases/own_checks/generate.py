#!/usr/bin/env python3
# coastline own-check cases

import json
import shutil
from pathlib import Path

HERE = Path(__file__).resolve().parent
HEADER = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current\n"
VOLTAGE_HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage\n"

# Each rail is one Metal5 stripe (2.2 um) crossed by one TopMetal1 stripe (6 um), with a TopVia1 array of four
# cuts at the crossing. Each TopMetal1 stripe reaches the north side of its core ring (10 um, TopMetal2 across,
# TopMetal1 up and down) through a TopVia2 array of four cuts. The VDD and VSS pads sit below the rings. The VDD
# pad joins its ring by a TopMetal2 wire over the ring's south side, the VSS pad by a TopMetal1 wire under the
# VDD ring and a TopVia2 array on its own ring. Derated limits at 1.25 x peak: Metal5 1.54 mA, TopMetal1 stripe
# 31.5 mA, TopVia1 array 1.96 mA, ring sides 56 mA (TopMetal2) and 52.5 mA (TopMetal1), pad wires 74.6 mA
# (TopMetal2) and 70.0 mA (TopMetal1), TopVia2 arrays 14 mA.
GRID_DEF = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN own_grid ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;
VIAS 2 ;
- tv1_2x2
  + RECT Metal5 ( -1100 -1100 ) ( 1100 1100 )
  + RECT TopVia1 ( -630 -630 ) ( -210 -210 )
  + RECT TopVia1 ( 210 -630 ) ( 630 -210 )
  + RECT TopVia1 ( -630 210 ) ( -210 630 )
  + RECT TopVia1 ( 210 210 ) ( 630 630 )
  + RECT TopMetal1 ( -3000 -1100 ) ( 3000 1100 ) ;
- tv2_2x2
  + RECT TopMetal1 ( -3000 -3000 ) ( 3000 3000 )
  + RECT TopVia2 ( -1430 -1430 ) ( -530 -530 )
  + RECT TopVia2 ( 530 -1430 ) ( 1430 -530 )
  + RECT TopVia2 ( -1430 530 ) ( -530 1430 )
  + RECT TopVia2 ( 530 530 ) ( 1430 1430 )
  + RECT TopMetal2 ( -3000 -3000 ) ( 3000 3000 ) ;
END VIAS
COMPONENTS 2 ;
- u_pad_vdd sg13g2_IOPadVdd + FIXED ( 140000 0 ) N ;
- u_pad_vss sg13g2_IOPadVss + FIXED ( 220000 0 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
- VDD ( * VDD ) ( u_pad_vdd vdd )
  + ROUTED Metal5 2200 + SHAPE STRIPE ( 150000 270000 ) ( 250000 270000 )
    NEW TopMetal1 6000 + SHAPE STRIPE ( 180000 250000 ) ( 180000 375000 )
    NEW Metal5 0 + SHAPE STRIPE ( 180000 270000 ) tv1_2x2
    NEW TopMetal2 0 + SHAPE STRIPE ( 180000 375000 ) tv2_2x2
    NEW TopMetal2 10000 + SHAPE RING ( 120000 225000 ) ( 280000 225000 )
    NEW TopMetal2 10000 + SHAPE RING ( 120000 375000 ) ( 280000 375000 )
    NEW TopMetal1 10000 + SHAPE RING ( 125000 220000 ) ( 125000 380000 )
    NEW TopMetal1 10000 + SHAPE RING ( 275000 220000 ) ( 275000 380000 )
    NEW TopMetal2 0 + SHAPE RING ( 125000 225000 ) tv2_2x2
    NEW TopMetal2 0 + SHAPE RING ( 275000 225000 ) tv2_2x2
    NEW TopMetal2 0 + SHAPE RING ( 125000 375000 ) tv2_2x2
    NEW TopMetal2 0 + SHAPE RING ( 275000 375000 ) tv2_2x2
    NEW TopMetal2 13330 + SHAPE STRIPE ( 180000 140000 ) ( 180000 {vdd_strip_end} )
    NEW TopMetal2 0 + SHAPE STRIPE ( 180000 149000 ) tv2_2x2
  + USE POWER ;
- VSS ( * VSS ) ( u_pad_vss vss )
  + ROUTED Metal5 2200 + SHAPE STRIPE ( 150000 310000 ) ( 250000 310000 )
    NEW TopMetal1 6000 + SHAPE STRIPE ( 220000 250000 ) ( 220000 362000 )
    NEW Metal5 0 + SHAPE STRIPE ( 220000 310000 ) tv1_2x2
    NEW TopMetal2 0 + SHAPE STRIPE ( 220000 362000 ) tv2_2x2
    NEW TopMetal2 10000 + SHAPE RING ( 133000 238000 ) ( 267000 238000 )
    NEW TopMetal2 10000 + SHAPE RING ( 133000 362000 ) ( 267000 362000 )
    NEW TopMetal1 10000 + SHAPE RING ( 138000 233000 ) ( 138000 367000 )
    NEW TopMetal1 10000 + SHAPE RING ( 262000 233000 ) ( 262000 367000 )
    NEW TopMetal2 0 + SHAPE RING ( 138000 238000 ) tv2_2x2
    NEW TopMetal2 0 + SHAPE RING ( 262000 238000 ) tv2_2x2
    NEW TopMetal2 0 + SHAPE RING ( 138000 362000 ) tv2_2x2
    NEW TopMetal2 0 + SHAPE RING ( 262000 362000 ) tv2_2x2
    NEW TopMetal1 13330 + SHAPE STRIPE ( 236665 160000 ) ( 236665 243000 )
    NEW TopMetal2 0 + SHAPE STRIPE ( 236665 238000 ) tv2_2x2
  + USE GROUND ;
END SPECIALNETS
END DESIGN
"""


def rail_rows(y, x, stripe_ma, via_ma, leave_out=()):
    """Current rows of one rail: two Metal5 branches into the via, the via, the TopMetal1 feed, a cell pin."""
    rows = {"branches": [f"Metal5,160.0000,{y}.0000,Metal5,{x}.0000,{y}.0000,{stripe_ma[0] * 1e-3:.3e}",
                         f"Metal5,{x}.0000,{y}.0000,Metal5,240.0000,{y}.0000,{stripe_ma[1] * 1e-3:.3e}"],
            "via": [f"Metal5,{x}.0000,{y}.0000,TopMetal1,{x}.0000,{y}.0000,{via_ma * 1e-3:.3e}"],
            "feed": [f"TopMetal1,{x}.0000,{y}.0000,TopMetal1,{x}.0000,{RING_NORTH[y]}.0000,{via_ma * 1e-3:.3e}",
                     f"Metal5,240.0000,{y}.0000,Metal5,245.0000,{y}.0000,{stripe_ma[1] * 1e-3:.3e}"]}
    return [row for part, part_rows in rows.items() if part not in leave_out for row in part_rows]


# ring centre lines of each rail: west, east, south and north side
RING = {270: (125, 275, 225, 375), 310: (138, 262, 238, 362)}
RING_NORTH = {y: ring[3] for y, ring in RING.items()}


def ring_rows(y, x, feed_ma, south_ma=None, leave_out=()):
    """Rows from the pad through its own wire and round the ring to the stripe, and a trickle on the west side."""
    west, east, south, north = RING[y]
    south_ma = feed_ma if south_ma is None else south_ma
    if y == 270:
        pad = ["TopMetal1,180.0000,149.0000,TopMetal2,180.0000,149.0000",
               f"TopMetal2,180.0000,149.0000,TopMetal2,180.0000,{south}.0000"]
        start = 180.0
    else:
        pad = [f"TopMetal1,236.6650,169.0000,TopMetal1,236.6650,{south}.0000",
               f"TopMetal1,236.6650,{south}.0000,TopMetal2,236.6650,{south}.0000"]
        start = 236.665
    rows = {"pad": [f"{row},{feed_ma * 1e-3:.3e}" for row in pad],
            "south": [f"TopMetal2,{start:.4f},{south}.0000,TopMetal2,{east}.0000,{south}.0000,{south_ma * 1e-3:.3e}"],
            "east": [f"TopMetal2,{east}.0000,{south}.0000,TopMetal1,{east}.0000,{south}.0000,{feed_ma * 1e-3:.3e}",
                     f"TopMetal1,{east}.0000,{south}.0000,TopMetal1,{east}.0000,{north}.0000,{feed_ma * 1e-3:.3e}",
                     f"TopMetal1,{east}.0000,{north}.0000,TopMetal2,{east}.0000,{north}.0000,{feed_ma * 1e-3:.3e}"],
            "north": [f"TopMetal2,{east}.0000,{north}.0000,TopMetal2,{x}.0000,{north}.0000,{feed_ma * 1e-3:.3e}",
                      f"TopMetal2,{x}.0000,{north}.0000,TopMetal1,{x}.0000,{north}.0000,{feed_ma * 1e-3:.3e}"],
            "west": [f"TopMetal2,{west}.0000,{south}.0000,TopMetal2,{start:.4f},{south}.0000,1.000e-05",
                     f"TopMetal2,{west}.0000,{south}.0000,TopMetal1,{west}.0000,{south}.0000,1.000e-05",
                     f"TopMetal1,{west}.0000,{south}.0000,TopMetal1,{west}.0000,{north}.0000,1.000e-05"]}
    return [row for part, part_rows in rows.items() if part not in leave_out for row in part_rows]


def vdd_rows(stripe_ma=(0.5, 0.5), via_ma=1.0, rail_leave_out=(), **ring):
    return rail_rows(270, 180, stripe_ma, via_ma, rail_leave_out) + ring_rows(270, 180, via_ma, **ring)


def vss_rows(stripe_ma=(0.5, 0.5), via_ma=1.0, rail_leave_out=(), **ring):
    return rail_rows(310, 220, stripe_ma, via_ma, rail_leave_out) + ring_rows(310, 220, via_ma, **ring)


def write_case(name, vdd_rows, vss_rows, vdd_volts=1.195, vss_volts=0.004, figures=None, leave_out=(),
               report_text=None):
    folder = HERE / name
    shutil.rmtree(folder, ignore_errors=True)
    (folder / "ir").mkdir(parents=True)
    if figures is None:
        drop_mv = 1e3 * max(1.2 - vdd_volts, vss_volts)
        figures = {"power_mw": 10.0, "workload_ns": 50000.0, "ir_drop_mv": round(drop_mv, 4),
                   "ir_drop_pct": round(drop_mv / 12, 6)}
    report = {"figures": figures}
    (folder / "report.json").write_text(report_text or json.dumps(report, indent=2) + "\n")
    for net, rows, volts, y in (("VDD", vdd_rows, vdd_volts, 270), ("VSS", vss_rows, vss_volts, 310)):
        if f"{net}.current.csv" not in leave_out:
            (folder / "ir" / f"{net}.current.csv").write_text(HEADER + "".join(row + "\n" for row in rows))
        volts = volts if isinstance(volts, str) else f"{volts:.6f}"
        if f"{net}.voltage.csv" not in leave_out:
            (folder / "ir" / f"{net}.voltage.csv").write_text(
                VOLTAGE_HEADER + f"u_load,{net},Metal5,245.0000,{y}.0000,{volts}\n")


(HERE / "power_grid.def").write_text(GRID_DEF.format(vdd_strip_end=230000))

# The VDD pad's wire stops 2 um short of the ring's south side.
(HERE / "power_grid_open.def").write_text(GRID_DEF.format(vdd_strip_end=218000))

write_case("power_pass", vdd_rows(), vss_rows())

# 1.3 mA on a Metal5 branch passes at the workload's power and misses at 1.25 x (1.63 mA against 1.54)
write_case("power_wire_em", vdd_rows((1.3, 0.2), 1.5), vss_rows())

# 1.7 mA through the four-cut via misses at 1.25 x (2.13 mA against 1.96), each branch stays under its limit
write_case("power_via_em", vdd_rows((0.85, 0.85), 1.7), vss_rows())

# 20 mV of VDD drop passes 2% of 1.2 V at the workload's power and misses at 1.25 x (25 mV against 24)
write_case("power_drop", vdd_rows(), vss_rows(), vdd_volts=1.18)

# a missing VSS current table
write_case("power_missing", vdd_rows(), vss_rows(), leave_out=("VSS.current.csv",))

# a VDD current table with its header alone
write_case("power_empty", [], vss_rows())

# a row on a layer that the technology LEF does not have
write_case("power_layer", vdd_rows() + ["Metal9,160.0000,270.0000,Metal9,170.0000,270.0000,1.000e-05"], vss_rows())

# a row where the layout has no VDD metal
write_case("power_off_grid", vdd_rows() + ["Metal5,160.0000,290.0000,Metal5,170.0000,290.0000,1.000e-05"],
           vss_rows())

# a report without the workload's power
write_case("power_no_power", vdd_rows(), vss_rows(), figures={"workload_ns": 50000.0})

# sign-off's drop figure of 30 mV beside tables whose worst drop is 5 mV, as from another run
write_case("power_stale", vdd_rows(), vss_rows(),
           figures={"power_mw": 10.0, "workload_ns": 50000.0, "ir_drop_mv": 30.0, "ir_drop_pct": 2.5})

# 50 mA on the VDD ring's south side passes at the workload's power and misses at 1.25 x (62.5 mA against 56)
write_case("power_ring_em", vdd_rows(south_ma=50.0), vss_rows())

# no row on the VDD ring's west side
write_case("power_ring_uncovered", vdd_rows(leave_out=("west",)), vss_rows())

# no row on the VSS pad's own wire and via to the ring
write_case("power_pad_uncovered", vdd_rows(), vss_rows(leave_out=("pad",)))

# no row on the VDD TopVia1 array, whose stripes carry their current
write_case("power_via_uncovered", vdd_rows(rail_leave_out=("via",)), vss_rows())

# a missing VDD voltage table
write_case("power_no_voltage", vdd_rows(), vss_rows(), leave_out=("VDD.voltage.csv",))

# a VDD voltage that is no number
write_case("power_unparsable", vdd_rows(), vss_rows(), vdd_volts="1.19x",
           figures={"power_mw": 10.0, "workload_ns": 50000.0, "ir_drop_mv": 4.0, "ir_drop_pct": 0.333333})

# a report without sign-off's own drop figure
write_case("power_no_drop", vdd_rows(), vss_rows(), figures={"power_mw": 10.0, "workload_ns": 50000.0})

# a report cut short
write_case("power_cut_report", vdd_rows(), vss_rows(), report_text='{"figures": {"power_mw": 10.0,\n')

# Clock trunks: the clk pad, one root buffer and the pad net routed on Metal2 and Metal3.
TRUNK_DEF = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN own_trunk ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;
{rules}COMPONENTS 2 ;
- u_pad_clk sg13g2_IOPadIn + PLACED ( 460000 0 ) N ;
- root sg13g2_buf_16 + PLACED ( 500160 400680 ) N ;
END COMPONENTS
NETS 1 ;
- core_clk ( u_pad_clk p2c ) ( root A ){rule}{routing} ;
END NETS
END DESIGN
"""
RULES = """NONDEFAULTRULES 1 ;
- clock_trunk
  + LAYER Metal1 WIDTH 320 SPACING 360
  + LAYER Metal2 WIDTH 400 SPACING 420
  + LAYER Metal3 WIDTH 400 SPACING 420
  + LAYER Metal4 WIDTH 400 SPACING 420
  + LAYER Metal5 WIDTH 400 SPACING 420
  + LAYER TopMetal1 WIDTH 3280 SPACING 3280
  + LAYER TopMetal2 WIDTH 4000 SPACING 4000 ;
END NONDEFAULTRULES
"""
ROUTING = """
  + ROUTED Metal2 ( 500000 180000 ) ( 500000 402000 ) Via2_XX
    NEW Metal3 ( 500000 402000 ) ( 501000 402000 )"""

(HERE / "trunk_wide.def").write_text(TRUNK_DEF.format(rules=RULES, rule="\n  + NONDEFAULTRULE clock_trunk", routing=ROUTING))
(HERE / "trunk_mixed.def").write_text(TRUNK_DEF.format(
    rules=RULES.replace("Metal3 WIDTH 400 SPACING 420", "Metal3 WIDTH 200 SPACING 210"),
    rule="\n  + NONDEFAULTRULE clock_trunk", routing=ROUTING))
(HERE / "trunk_narrow.def").write_text(TRUNK_DEF.format(rules="", rule="", routing=ROUTING))
(HERE / "trunk_unrouted.def").write_text(TRUNK_DEF.format(rules="", rule="", routing=""))
print(f"coastline: own-check cases written to {HERE}")
