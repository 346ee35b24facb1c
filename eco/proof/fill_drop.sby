[tasks]
prove
cover
commit

[options]
prove: mode prove
prove: depth 8
cover: mode cover
cover: depth 40
commit: mode bmc
commit: depth 32
multiclock on

[engines]
smtbmc yices

[script]
read_verilog -formal clock_toggle.v
read_slang *.sv --top uop_cache
prep -top uop_cache
flatten

# the block's own checks are left to the simulations
chformal -remove t:$check a:src=*fill_drop_props.sv* a:src=*clock_toggle.v* %u %d

# the commit alone, without the invariants that catch a fault earlier
commit: chformal -remove -assert c:*.cleared_by_table c:*.active_tracked c:*.window_held c:*.dropped_when_owed c:*.invalidation_held c:*.no_start_on_discard

# free inputs of the fill unit's drop and commit path
cutpoint w:u_fill.cmd_invalidate_all w:u_fill.cfg_fill_enable
cutpoint w:u_fill.read_grant w:u_fill.write_grant
cutpoint w:u_fill.line_index w:u_fill.no_cache w:u_fill.overflow
cutpoint w:u_fill.duplicate w:u_fill.collide w:u_fill.too_many
opt_clean
select -assert-count 10 t:$anyseq
