# Cumulative antenna ratios of a stream, as the technology LEF states the rule
#
# For each metal, the nets are taken as they stand once that metal is made: joined by the contacts, the
# metals and vias up to it, and nothing above. On each such net, the area of every metal up to that one,
# summed, over the area of the gates on the net, is held to the LEF's limit, which depends on the
# diffusion that the net then reaches (a diode's, or a driver's source or drain). So a diode or driver
# counts only from the metal that joins it, and a wire that a higher metal joins to a gate counts with all
# of its area from then on. This is judged on the nets that reach no diffusion anywhere in the stream,
# which enter it across its edge from a port or an abutted neighbour: a wire outside the stream adds to
# them, and only a diode inside protects them. Nets whose driver joins above a metal are listed apart and
# not judged here, since the sum counts metal that was already covered when it was joined; the kit's deck,
# made stricter, judges them metal by metal. Written for this project in KLayout's DRC language, with the
# kit's layer numbers; it is run by scripts/antenna_strict.py, which reads the limit from the technology
# LEF.
#
# Variables: input, topcell, report, threads, limits ("diffusion:ratio" points of the LEF's PWL, commas
# between them).

source($input, $topcell)
report("Cumulative antenna ratios", $report)
deep
threads(($threads || 1).to_i)

points = $limits.split(",").map { |point| point.split(":").map(&:to_f) }
raise "antenna: no limit points" if points.size < 2

activ = input(1, 0)
gatpoly = input(5, 0)
cont = input(6, 0)
nsd_block = input(7, 21)
psd = input(14, 0)
metals = [
  ["Metal1", nil, input(8, 0)],
  ["Metal2", input(19, 0), input(10, 0)],
  ["Metal3", input(29, 0), input(30, 0)],
  ["Metal4", input(49, 0), input(50, 0)],
  ["Metal5", input(66, 0), input(67, 0)],
  ["TopMetal1", input(125, 0), input(126, 0)],
  ["TopMetal2", input(133, 0), input(134, 0)]
]

gate = gatpoly & activ
poly_on_field = gatpoly - activ
open_activ = activ - gatpoly
# contacted diffusion, n and p, as the kit's antenna deck derives it
diffusion = (open_activ - (psd + nsd_block)) + (open_activ & psd)

connect(gate, poly_on_field)
connect(gate, cont)
connect(poly_on_field, cont)
connect(diffusion, cont)

# the LEF's limit as an expression of the diffusion area d: piecewise linear between its points, flat
# beyond the last
def limit_expression(points)
  expression = points.last[1].to_s
  points.each_cons(2).reverse_each do |(d0, r0), (d1, r1)|
    slope = d1 > d0 ? (r1 - r0) / (d1 - d0) : 0.0
    expression = "(value('diffusion') < #{d1} ? #{r0} + (value('diffusion') - #{d0}) * #{slope} : #{expression})"
  end
  "(value('diffusion') < #{points.first[0]} ? #{points.first[1]} : #{expression})"
end

# Each metal's ratios and diffusion go on the gates under names of their own, and the nets as they stand
# once every metal is made say which gates reach no diffusion in the whole stream: their nets enter it
# across its edge, from a port or an abutted neighbour.
previous = cont
stack = {}
steps = []
metals.each_with_index do |(name, via, metal), index|
  if via
    connect(previous, via)
    connect(via, metal)
  else
    connect(previous, metal)
  end
  previous = metal
  stack["m#{index + 1}"] = metal
  sum = stack.keys.map { |key| "area(#{key})" }.join(" + ")
  steps << evaluate_nets(gate, { "d" => diffusion }.merge(stack),
                         "put('ratio_#{name}', (#{sum}) / area); put('diffusion_#{name}', area(d))")
end
reach = evaluate_nets(gate, { "d" => diffusion }, "put('reach', area(d))")
gates = (steps.reduce(:+) + reach).merged_props
steps.each(&:forget)
reach.forget

metals.each do |name, _via, _metal|
  limit = limit_expression(points).gsub("value('diffusion')", "value('diffusion_#{name}')")
  over = "value('ratio_#{name}') >= #{limit}"
  gates.selected_if("value('reach') <= 0.16 && #{over}").output("cumulative_#{name}",
    "Nets that reach no diffusion in the stream: metal area from Metal1 to #{name}, summed, over gate " \
    "area, at or above the technology LEF's limit for the diffusion that the net reaches by #{name}")
  gates.selected_if("value('reach') > 0.16 && #{over}").output("joined_above_#{name}",
    "Nets whose diffusion joins above #{name} (reported, not judged): metal area from Metal1 to " \
    "#{name}, summed, over gate area, at or above the technology LEF's limit")
end
