# A revision's sources: a base tree with the patches of eco/ applied in a copy. The cases in the
# patches must equal what the patched model writes, as make cases-check holds the A0 cases. The
# design file names the copy by paths from the project root, and the bench finds the copy's cases
# through CASE_ROOT.
#   $(call patched_copy,OUT,BASE,PATCHES)
define patched_copy
rm -rf $(1)/src $(1)/cases_patched
mkdir -p $(1)/src
cp -r $(addprefix $(2)/,rtl model tb tests design.json) $(1)/src/
rm -rf $(1)/src/model/__pycache__
for patch in $(3); do patch -p1 -s -d $(1)/src < $$patch || exit 1; done
cp -r $(1)/src/tests/cases $(1)/cases_patched
python3 $(1)/src/model/make_cases.py > $(1)/cases.txt
rm -rf $(1)/src/model/__pycache__
diff -r $(1)/cases_patched $(1)/src/tests/cases > $(1)/cases.diff || (echo "$(1): cases differ from the patched model's, see $(1)/cases.diff"; exit 1)
python3 -m pytest -q -p no:cacheprovider $(1)/src/model > $(1)/model_test.log || (tail -20 $(1)/model_test.log; exit 1)
rm -rf $(1)/src/model/__pycache__
python3 -c "import json, sys; \
src = sys.argv[1]; \
design = json.load(open(src + '/design.json')); \
design['files'] = [src + '/' + name for name in design['files']]; \
bench = design['bench']; \
bench['files'] = [src + '/' + name for name in bench['files']]; \
bench['data'] = [src + '/' + name for name in bench['data']]; \
bench['defines'] = {'CASE_ROOT': '\"' + src + '/tests/cases/\"'}; \
design['model'] = src + '/' + design['model']; \
json.dump(design, open(sys.argv[2], 'w'), indent=2)" $(1)/src $(1)/design.json
endef

# synthesis of a revision's sources
#   $(call revision_synth,OUT)
define revision_synth
mkdir -p $(1)/synth
BUILD=$(1) TOP=$(TOP) RTL_FILES="$$(python3 -c "import json; print(' '.join(json.load(open('$(1)/design.json'))['files']))")" \
  yosys -c flow/synth.tcl > $(1)/synth/synth.log 2>&1 || (tail -5 $(1)/synth/synth.log; exit 1)
python3 flow/cell_count.py $(1)/synth/$(TOP).v 31000 | tee $(1)/synth/cells.txt
endef
