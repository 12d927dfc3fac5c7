#!/usr/bin/env python3
"""Top for a lane proof: one lane behind the ports of the built lane, with its ID input tied to
one ID, or limited to the lane's IDs by a pick input.
usage: lane_proof_top.py general|built LANES LANE ID|all [--name TOP]
"""
import argparse

HYPS = 25

def hyp_rows(lanes):
    return (HYPS + lanes - 1) // lanes

def placed_id(n):
    if n == HYPS - 1:
        return 0
    if n < 16:
        return 1 + 4 * (n % 4) + n // 4
    n -= 16
    return 17 + 4 * (n % 2) + n // 2

def runs_fill(lanes):
    return (lanes - 1) * hyp_rows(lanes) < HYPS

def lane_ids(lanes, lane):
    # same placement as the package's lane_hyps
    if runs_fill(lanes):
        first = lane * hyp_rows(lanes)
        count = hyp_rows(lanes) if lane < lanes - 1 else HYPS - (lanes - 1) * hyp_rows(lanes)
        return [placed_id(first + row) for row in range(count)]
    rest = (HYPS - 1) % lanes
    first = lane * ((HYPS - 1) // lanes) + min(lane, rest)
    count = (HYPS - 1) // lanes + (1 if lane < rest else 0)
    ids = [placed_id(first + row) for row in range(count)]
    if lane == (0 if rest == 0 else rest):
        ids.append(0)
    return ids

PORTS = """  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               in_valid,{pick}
  input  logic [23:0]        in_metric,
  input  logic signed [17:0] zs0_i,
  input  logic signed [17:0] zs0_q,
  input  logic signed [17:0] zs1_i,
  input  logic signed [17:0] zs1_q,
  input  logic [17:0]        e,
  input  logic [17:0]        g00,
  input  logic [17:0]        g11,
  input  logic signed [17:0] g01_i,
  input  logic signed [17:0] g01_q,
  input  logic signed [20:0] gram_plus_real,
  input  logic signed [20:0] gram_minus_real,
  input  logic signed [20:0] gram_plus_imag,
  input  logic signed [20:0] gram_minus_imag,
  input  logic [16:0]        penalty_unit,
  output logic               out_valid,
  output logic [23:0]        out_metric"""

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("release", choices=["general", "built"])
    parser.add_argument("lanes", type=int)
    parser.add_argument("lane", type=int)
    parser.add_argument("id")
    parser.add_argument("--name", default="lane_proof")
    args = parser.parse_args()

    ids = lane_ids(args.lanes, args.lane)
    if args.id == "all":
        width = max(1, (len(ids) - 1).bit_length())
        pick = "\n  input  logic " + f"[{width - 1}:0]".ljust(14) + "pick,"
        cases = "\n".join(f"      {width}'d{index}: in_id = 5'd{value};" for index, value in enumerate(ids))
        select = (f"  always_comb begin\n    case (pick)\n{cases}\n"
                  f"      default: in_id = 5'd{ids[0]};\n    endcase\n  end\n")
    else:
        if int(args.id) not in ids:
            parser.error(f"ID {args.id} is not placed in lane {args.lane} of {args.lanes}")
        pick = ""
        select = f"  assign in_id = 5'd{int(args.id)};\n"

    if args.release == "built":
        parameters = f" #(\n    .HYPOTHESES (iht_pkg::lane_hyps({args.lanes}, {args.lane}))\n  )"
        extra = ""
    else:
        parameters = ""
        extra = ",\n    .out_id ()"

    label = "every ID" if args.id == "all" else f"ID {args.id}"
    print(f"// Lane {args.lane} of {args.lanes} lanes ({args.release} lane) for {label}.")
    print(f"module {args.name} (\n{PORTS.format(pick=pick)}\n);\n")
    print("  logic [4:0] in_id;\n")
    print(select)
    print(f"  lane{parameters} u_lane (\n    .*{extra}\n  );\n")
    print("endmodule")

if __name__ == "__main__":
    main()
