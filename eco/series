tests.patch
r16_early_end.patch
r17_window_width.patch
k8_untrained_header.patch
k8_handoff_model.patch
