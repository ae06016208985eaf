# ============================================================================
# backend.mk : commands of the layout stream and pictures
# ============================================================================

# GDS merge of a routed DEF with the kit's cell layouts
STREAM_RUN = klayout -zz -r

# Parasitics of the tile's timing views, by the extractor that sign-off
# runs, so that the views agree with flat timing. laypnr's own extraction
# read 10% more capacitance on the T05 tile and put its mean clock arrival
# 6.3 ps early (run V01-views-vs-flat). OpenROAD cannot read laypnr's database, so the
# script starts from the DEF.
EXTRACT_RUN = openroad -no_init -no_splash -threads $(THREADS) -exit

# Pictures of a placed or routed DEF, drawn without a display
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit

# Sign-off of one level
SIGNOFF_RUN = signoff run
