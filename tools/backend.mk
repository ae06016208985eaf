# ============================================================================
# backend.mk : commands of the layout stream and pictures
# ============================================================================

# GDS merge of a routed DEF with the kit's cell layouts
STREAM_RUN = klayout -zz -r

# Pictures of a placed or routed DEF, drawn without a display
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit

# Sign-off of one level
SIGNOFF_RUN = signoff run
