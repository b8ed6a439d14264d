// ============================================================================
// capture_early_strobe.f : outputs strobed between launch and capture
// ============================================================================
+strobe_ns=6.0
