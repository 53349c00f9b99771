# =============================================================================
# hook_issue_buffer_removed.sed : replay issue hook buffer taken out
# =============================================================================

# The buffer instance goes, and hook_replay_issue has no driver.
/BUFx2_ASAP7_75t_R \\u_replay\.u_replay_issue\.u_buffer /,/);/d
