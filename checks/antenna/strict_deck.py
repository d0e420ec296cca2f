"""Writes the strict copy of the kit's antenna deck, which credits a diode or driver to a layer
only where that layer or one below it joins the gate, and adds the worst ratio of each layer."""

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--deck", required=True, help="the kit's antenna.drc")
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.deck) as handle:
    deck = handle.read()

# Each edit must match exactly once, or the kit's deck has changed under us.
edits = [
    # the whole net's diode flag is never set, so every net is judged against Ant.b and Ant.d
    (re.escape("area(d) > 0.16 ? 1 : 0"), "0"),
    # every layer's evaluation sees the diffusion of its own partial net
    (re.escape("{ var =>"), '{ "d" => diode, var =>'),
    # a layer adds nothing where a diode or driver is already joined at that layer
    (re.escape("area(#{var})"), r"area(d) > 0.16 ? 0 : \g<0>"),
    # rule values are read beside the kit's deck, not beside this copy
    (r"(?m)^( *)script_dir = .*$", r"\g<1>script_dir = '%s'" % os.path.dirname(os.path.abspath(args.deck))),
]
for pattern, replacement in edits:
    deck, count = re.subn(pattern, lambda match: match.expand(replacement), deck)
    if count != 1:
        sys.exit(f"ERROR: '{pattern}' matched {count} times in {args.deck}, not once")

# Worst ratio of each layer, read off the gate shapes before the deck drops them. The deck
# outputs only shapes over a limit, so the report takes the worst values from here.
worst_ratios = r"""
# worst ratio of each layer
logger.info('Collecting the worst ratio of each layer')
worst_layers = steps.map { |step| [step[:met_name], step[:ratio], ant_b_ratio] } +
  via_steps.map { |step| [step[:via_name], step[:ratio], ant_d_ratio] }
worst = {}
gate_shapes = 0
ar_all_layers.data.each do |shape|
  gate_shapes += 1
  properties = shape.properties
  worst_layers.each do |name, key, _limit|
    value = properties[key]
    raise "gate shape without #{key}: #{properties.inspect}" if value.nil?
    worst[name] = [value.to_f, shape.bbox.center] if worst[name].nil? || value.to_f > worst[name][0]
  end
end
"""
anchor = "ar_all_layers.forget\n"
if deck.count(anchor) != 1:
    sys.exit(f"ERROR: '{anchor.strip()}' found {deck.count(anchor)} times in {args.deck}, not once")
deck = deck.replace(anchor, worst_ratios + anchor)

# Written last, so that a run that stops early leaves no ratio file.
deck += r"""
# ratio file, once every rule has run
if $ratios
  File.open($ratios, 'w') do |file|
    file.puts("gate_shapes #{gate_shapes}")
    worst_layers.each do |name, key, limit|
      value, center = worst[name] || [0.0, nil]
      where = center ? format('%.3f %.3f', center.x * dbu, center.y * dbu) : '- -'
      file.puts("ratio #{name} #{key} #{format('%.3f', value)} #{limit} #{where}")
    end
    file.puts("elapsed_s #{(Time.now - exec_start_time).round(1)}")
    file.puts('complete')
  end
end
"""

with open(args.out, "w") as handle:
    handle.write(deck)
