# ==============================================================================
# latchup.drc    Latch-up rules LU.a to LU.d1 of the kit
# ==============================================================================

source($input, $top_cell)
report("Latch-up rules LU.a, LU.c, LU.c1, LU.d and LU.d1", $report)

# ------------------------------------------------------------------------------
# Run mode
# ------------------------------------------------------------------------------

# The rails merge along every row, so the hierarchy gains little and the deck
# runs flat in tiles. The border must exceed the 21 um region that LU.a grows
# in. Signoff hands every own deck $threads = 1, so the count is set here.
THREADS     = ($latchup_threads || 4).to_i
TILE        = 500.0
TILE_BORDER = 25.0

threads(THREADS)
tiles(TILE.um)
tile_borders(TILE_BORDER.um)

# ------------------------------------------------------------------------------
# Values
# ------------------------------------------------------------------------------

TIE_SPACE     = 20.0   # LU.a
TIE_EXTENSION = 6.0    # LU.c, LU.c1, LU.d, LU.d1

# Reach is measured along the NWell or the Activ, in steps no longer than the
# minimum space of each (NW.b 0.62 um, Act.b 0.21 um), so no step jumps a gap.
WELL_STEP   = 0.6
ACTIV_STEP  = 0.21
WELL_FIRST  = 3.0
ACTIV_FIRST = 1.05

# ------------------------------------------------------------------------------
# Layers without a rule here
# ------------------------------------------------------------------------------

# The kit exempts bipolar, varicap, Schottky and ESD devices by their labels,
# which this deck does not read. A layout that draws them must stop here
# rather than pass or fail for the wrong reason.
layout = source.layout
top    = source.cell_obj
{ "TRANS" => [26, 0], "nBuLay" => [32, 0], "Recog:esd" => [99, 30] }.each do |name, (number, datatype)|
  index = layout.find_layer(number, datatype)
  if index && !top.bbox(index).empty?
    raise "latchup.drc: #{name} (#{number}/#{datatype}) is drawn in #{top.name}; its devices are not covered"
  end
end

# ------------------------------------------------------------------------------
# Drawn layers
# ------------------------------------------------------------------------------

activ       = input(1, 0)
gatpoly     = input(5, 0)
cont        = input(6, 0)
nsd         = input(7, 0)
nsd_block   = input(7, 21)
psd         = input(14, 0)
salblock    = input(28, 0)
nwell       = input(31, 0)
pwell_block = input(46, 21)
recog_diode = input(99, 31)

# ------------------------------------------------------------------------------
# Derived layers
# ------------------------------------------------------------------------------

# Activ is n-type unless pSD or nSD:block covers it and nSD does not
p_implant = psd | nsd_block
p_only    = p_implant - nsd
well      = nwell | pwell_block
p_activ   = activ & p_only
n_activ   = activ - p_only
n_in_well = n_activ & well
p_in_well = p_activ & well
p_in_sub  = p_activ - well
n_in_sub  = n_activ - well

# Only Activ that holds a tie, and the contacts on it, take part further
tie_activ = activ.interacting(n_in_well + p_in_sub)
tie_cont  = cont.overlapping(tie_activ)
n_cont    = tie_cont.overlapping(n_activ)
p_cont    = tie_cont.overlapping(p_activ)

# Ties of the NWell. Uncontacted N+ within the extent of a pSD shape counts
# too, as in the kit, since it is mostly a tie butted to a P+ source.
tap_area  = (n_in_well - salblock) & nwell
tap       = tap_area.overlapping(tie_cont)
free_n    = ((p_implant.extents.sized(0.001.um) - p_implant) & n_in_well & nwell) - salblock
soft_tie  = free_n - free_n.covering(tie_cont)
well_ties = tap | soft_tie

# Butted ties, sharing an edge with Activ of the other type
butted_n_tie = n_in_well.interacting(p_in_well)
butted_p_tie = p_in_sub.interacting(n_in_sub)

# ------------------------------------------------------------------------------
# Reach inside a region
# ------------------------------------------------------------------------------

def grow(seed, region, distance, step)
  steps = (distance / step).floor
  rest  = distance - steps * step
  grown = seed
  steps.times { grown = grown.sized(step.um) & region }
  grown = grown.sized(rest.um) & region if rest > 0.001
  grown
end

# Most ties are reached within the first steps. Only the region within the
# full reach of a tie left open is grown further, since a path to it cannot
# leave that region.
def open_part(tie, seed, region, distance, first, step)
  near   = grow(seed, region, first, step)
  open   = tie - near
  region = region & open.sized((distance + 1.0).um)
  far    = grow(near & region, region, distance - first, step)
  [open - far, far]
end

# ------------------------------------------------------------------------------
# LU.a
# ------------------------------------------------------------------------------

lu_a, _ = open_part(p_in_well, well_ties, nwell, TIE_SPACE, WELL_FIRST, WELL_STEP)
lu_a = lu_a.outside(recog_diode)
lu_a.output("LU.a", "Max. distance along NWell from P+Activ in NWell to an nSD-NWell tie = 20.00 um")

# ------------------------------------------------------------------------------
# LU.c and LU.c1
# ------------------------------------------------------------------------------

# A butted tie is reached from the contacts of the Activ beside it. Reach
# that meets a contact on the tie's own type is dropped, and so is a tie part
# that carries one. Reach dropped in the first steps stays dropped, so only
# Activ with reach left is grown further.
def butted_open(tie, seed, region, contacts)
  near   = grow(seed, region, ACTIV_FIRST, ACTIV_STEP)
  region = region.interacting(near.not_interacting(contacts))
  far    = grow(near & region, region, TIE_EXTENSION - ACTIV_FIRST, ACTIV_STEP).not_interacting(contacts)
  (tie - far).interacting(far).not_interacting(contacts)
end

source_p = p_in_well.interacting(n_in_well)
island_c = tie_activ.interacting(source_p)
region_c = (island_c - gatpoly).interacting(island_c & gatpoly).interacting(source_p)
lu_c = butted_open(butted_n_tie, tie_cont.inside(source_p), region_c, n_cont)
lu_c.output("LU.c", "Max. extension of a butted NWell tie beyond the Cont beside it = 6.00 um")

source_n  = n_in_sub.interacting(p_in_sub)
region_c1 = (tie_activ.interacting(source_n) - gatpoly).interacting(source_n)
lu_c1 = butted_open(butted_p_tie, tie_cont.inside(source_n), region_c1, p_cont)
lu_c1.output("LU.c1", "Max. extension of a butted substrate tie beyond the Cont beside it = 6.00 um")

# ------------------------------------------------------------------------------
# LU.d and LU.d1
# ------------------------------------------------------------------------------

# Contacts reach only within their own Activ, so each rule grows them inside
# the Activ that holds its ties alone.
free_activ = tie_activ.not_interacting(gatpoly)
tie_d      = n_in_well & free_activ
region_d   = free_activ.interacting(tie_d)
open_d, reach_d = open_part(tie_d, tie_cont.overlapping(region_d), region_d, TIE_EXTENSION, ACTIV_FIRST, ACTIV_STEP)
lu_d = open_d.interacting(reach_d)
lu_d.output("LU.d", "Max. extension of NWell tie Activ beyond its Cont = 6.00 um")

tie_d1    = p_in_sub.not_interacting(butted_p_tie)
region_d1 = (tie_activ.interacting(tie_d1) - gatpoly).interacting(tie_d1)
open_d1, reach_d1 = open_part(tie_d1 - gatpoly, tie_cont.overlapping(region_d1), region_d1, TIE_EXTENSION, ACTIV_FIRST, ACTIV_STEP)
lu_d1 = open_d1.interacting(reach_d1)
lu_d1.output("LU.d1", "Max. extension of substrate tie Activ beyond its Cont = 6.00 um")

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

counts = { "LU.a" => lu_a, "LU.c" => lu_c, "LU.c1" => lu_c1, "LU.d" => lu_d, "LU.d1" => lu_d1 }
counts.each { |rule, markers| puts "LATCHUP #{rule} #{markers.count}" }
total = counts.values.sum(&:count)
puts(total == 0 ? "LATCHUP PASS" : "LATCHUP FAIL #{total} markers")
